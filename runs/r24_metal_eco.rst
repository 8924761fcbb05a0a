====================================================
Run r24: the metal-only ECO stage on release 1.3
====================================================

Release 1.4 brings the ports up disabled: CTRL.PORT_EN and the core's copy of it
reset to 0x00, and ID reads revision 4 (interface specification, sections 6 and
7.2). The base masks of release 1.3 are kept, so the change had to be made from the
spare cells in metal alone. The ECO stage of release 1.2 adds cells in lifted fill,
which changes the base layers, so a metal-only mode was written for it (flow notes,
section 2.4). This record covers the stage's runs at commits ``276e5cb`` to
``39cc784``, which gave the same ECO layout each time.

Change set
==========

The stage rebuilt release 1.3 from commit ``f5e1b67`` and found its routed DEF's
SHA-256 to be ``a8fbb84b...08e8``. The patched RTL synthesized to 41,924 cells. A
new reset value renames a register in synthesis (``$_SDFFE_PP1P_`` becomes
``$_SDFFE_PP0P_``), and the first comparison stopped because the names no longer paired every
register. The 16 renamed registers now take their start names before the
comparison, which then gave 19 points: ``u_cdc.port_enable[7:0]``,
``u_regs.ctrl[7:0]`` and ``u_regs.read_data[2:0]``, the read data bits that load
the ID's revision.

``scripts/eco_patch.py`` found each point's new next state over 5 to 17 leaves
(register outputs and input ports), and searched the 91 to 139 nets of the start's
routed netlist whose function lies within those leaves. Every point needed at most
two spare gates. A first search that counted only gates placed the eight
``port_enable`` gates up to 72 um from their registers, because each cluster has one
NOR2 of each flavour. The binding now weighs wire against gates (a gate counts as
10 um), takes the registers of the fastest clock first, and lets a cell with paired
or tied inputs stand in for a smaller one (an AOI22 with its inputs paired is a
NOR2, an AO22 with one pair tied is an AND2).

=====================  ======  =====  ================================================
Registers              Points  Gates  Patch
=====================  ======  =====  ================================================
``port_enable[7:0]``   8       11     NOR of the reset and the old data's inverse,
                                      five as one gate, three as two
``ctrl[7:0]``          8       14     AND of the old data and the released reset
``read_data[2:0]``     3       5      the ID term removed from bits 0 and 1, added
                                      to bit 2
=====================  ======  =====  ================================================

The patch for ``port_enable`` replaces the inverter that drove each data pin, so
four inverters drive nothing after the change. Their inputs were moved to the tie
net of cluster 0 and their outputs left open, so that they do not switch. The 30
spares lie in clusters 0 (12), 3 (12), 4 (5) and 2 (1), the clusters nearest to the
APB registers along the south edge.

Layout step
===========

``eco/metal.tcl`` moved the pins of the 30 spares, the 19 data pins and the four
replaced inverters, removed the wires of the 58 nets whose pins changed, and routed
them with the incremental global route and the detailed router (2, 1 and 0
violations). No other net changed. The next table compares the ECO layout with the
start, from ``build/eco/report.txt``.

============================  ===========  ======
Figure                        Release 1.3  ECO
============================  ===========  ======
Cells added, removed          0, 0         0, 0
Cells resized, moved          0, 0         0, 0
Fill added, removed           0, 0         0, 0
Nets new, removed                          30, 4
Nets with new pins or wires                28
Rerouted wire, M2 to M7 (um)               1,402
Rerouted wire on M1 (um)                   0
Setup WNS at SS (ps)          +25.0        +25.0
Hold WNS at SS (ps)           +26.8        +26.8
Setup WNS at FF (ps)          +327.0       +327.0
Hold WNS at FF (ps)           +0.1         +0.1
Standard cells                46,452       46,452
============================  ===========  ======

The slack is that of the flow's final report. The stage took 34 s on four threads
from the rebuilt start, and its routed DEF has the SHA-256
``27aa28b54a1128d15bd45a7926fe06e8d3fab84baad42eb532e4f2b7056c5e6e``.
``make eco-masks`` compared the two GDS files: 12 layers differ, M2 to M7 and V1 to
V6, and none below M1, so these are the masks that the ECO cuts again. The same
change in the cell-adding mode added 60 cells and removed 34, with 142 nets
rerouted.

Checks
======

A sign-off run of the logic, timing and layout groups without the bench
(``--only logic,timing,placement,routing,antenna,grid``, 8.7 minutes) passed 17
checks, frozen among them with ``base_layers``, ``placement`` and M8, M9, V7 and V8
unchanged (11 of 11), equiv against the resynthesized patched RTL and rtl. Setup
at SS was +36.6 ps and hold at FF +7.1 ps, as for release 1.3. The patched
``port_enable`` registers lost setup slack to the detour through the spares, and
keep far more than they need.

=========================================  ===========  ======
Worst slack at the patched data pins (ps)  Release 1.3  ECO
=========================================  ===========  ======
``port_enable`` setup at SS                +731.6       +585.9
``port_enable`` setup at FF                +845.2       +772.3
=========================================  ===========  ======

The own checks on the ECO layout passed (floorplan with the pin plan, scan shift
through 9 chains, SLVT share 9.5%, clock tree with clk skew 24.8 ps, constant
flops), and ``make eco-drc`` on the box of the moved cells (26 to 75 um by -1 to
37 um) found no rule broken that release 1.3 keeps. It adds 20 markers of M4.S.5
and M5.S.5, parallel-run rules that the start breaks 4,138 times in the same box
and that sign-off counts among a stock block's.

What failed or was not checked
==============================

- The first layout run stopped because the tie nets are dont_touch, which also
  bars moving a pin off them. The attribute is now lifted for the edit and set
  again before the database is written.
- The bench, coverage, mutants, gate simulation, power and drop were not run here,
  because the patched bench was written afterwards. They are in the sign-off record
  of release 1.4.
