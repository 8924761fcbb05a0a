=====================================
Valparaiso-DFSE integration notes
=====================================

1 Design
========

Valparaiso-DFSE (top module ``dfse``) is the M-algorithm decision-feedback sequence
detector of the octal PHY. It is delivered as a hard block, closed flat in ASAP7 at
1.0 GHz, with ten SRAM macros inside. The equalizer lies to its west and the PCS to its
east. The APB, scan, clock and reset pins are on the south edge.

The ports and their function are specified in the interface specification, and the
detector itself in the detector specification.

Every figure names the run that made it. Release 1.4, which is handed off, is a
metal-only ECO on the routed layout of release 1.3: every port comes up disabled
(register revision 4, section 11), and the change was made on 30 spare cells with
every cell of release 1.3 in its place and its base masks unchanged. Its pins,
outline, macros, grid, placement and clock tree are therefore those of release 1.3,
and the figures of sections 2 to 8 below are release 1.3's, with release 1.4's given
where they differ: the slack of section 4, the drop of section 3.2 and the power.
Release 1.4 draws 62.60 mW at TT on its bench's workload, which keeps the ports
disabled for its first 558 cycles, and 66.94 mW in steady state against release
1.3's 66.91 mW (runs r25 and r26, estimates). Its static drop is 1.06% on VDD and
1.31% on VSS (run r25). The views of release 1.4 were built from its layout, and
their abstract's 212 pins equal release 1.3's shape by shape.

Release 1.3 is a full layout again. Its function is that of release 1.2, the
register change of section 10 included. Three changes were made for power and for
later ECOs:

- a clock gate on each of the four history bank pairs (detector specification,
  section 8.3),
- power recovery on the global routes,
- 29 clusters of spare cells for metal-only ECOs (section 2.4).

The block draws 63.89 mW at TT on the bench's workload (run r20, an estimate),
against 72.37 mW for release 1.2 (run r18).

The pins, outline, macro places and power grid are those of release 1.2, which
kept those of release 1.1. Placement, clock tree and routing are new, so the
figures of sections 2 to 8 are given again for release 1.3. Run r20 is the
sign-off run of the release 1.3 layout, with the record renewed, and its clock
figures were measured on that layout with ``scripts/integration_figures.tcl``. Run
r22 built the same sources from a clean checkout of release 1.3 (commit f5e1b67),
gave the same routed DEF, passed the release bars against the record of run r20
and wrote the views. Release 1.2's power was measured by run r18 on the ECO
layout of run r16. Release 1.0 (runs r08 and r11) had the same outline, macros and
grid, with the pins where the pin placer left them. Figures that rest on the SRAMs'
typical-only views are estimates.

2 Outline and pins
==================

2.1 Outline
-----------

The block is a rectangle with its long side east-west. The outline was frozen at RTL
freeze and is derived in the detector specification, section 6. The next table gives
it in block coordinates, with the origin at the south-west corner of the die.

=========================  ==========================================
Quantity                   Value
=========================  ==========================================
Die                        198.969 x 125.856 um (25,041 um2)
Core                       194.886 x 121.500 um
Core origin in the die     (2.052, 2.160) um
Rows                       450 rows of 0.27 um
Layers used                M1 to M7 for signals, M8 and M9 for power
=========================  ==========================================

2.2 Pins
--------

Every signal pin lies on the die edge, at the place that the pin plan of the
detector specification, section 6.1, gives it. West and east pins are on M4 and
south pins on M5. Each pin is 0.024 um wide, reaches 0.084 um into the die and is
centred on a track of its layer. Each bus is contiguous, with index 0 at its first
pin and the index rising northward on the west and east edges and eastward on the
south edge. The pitch is 0.384 um on the west and east edges and 0.144 um on the
south edge. The ``clk`` pin stands alone in its window from 71.65 to 75.65 um, and
every other south pin lies between 4.0 and 69.65 um, west of the south macro row.

The next table gives the plan. Coordinates are measured along the edge from the die's
south-west corner, y on the west and east edges and x on the south edge, so that pin
``i`` of a group lies at the first coordinate plus ``i`` times the pitch. The layout
places every pin there, and the floorplan check and the views check hold the placed
layout and the abstract to it (run r20). The abstract's 212 pins equal those of
release 1.2 shape by shape (``scripts/lef_pins_compare.py`` against the views of
release 1.2, run r20).

.. include:: pin_plan.rst

The port registers of the samples, coefficients, tentative decisions, decisions and
APB read data lie within the fences named in the table, which run from 1 um to 6 um
into the core along their pins. The next table gives the Manhattan distance from each
pin to its port registers on the routed layout, by interface, from ``make
port-distances`` (run r20, against release 1.0's run r08). The registers are
counted on the layout of run r20.

===================  =========  =========  ========  =========  ========
Interface            Registers  Worst r08  Mean r08  Worst r20  Mean r20
===================  =========  =========  ========  =========  ========
Samples              36         210.6      100.3     20.5       10.8
Coefficients         38         186.6      176.5     21.8       12.8
Tentative decisions  16         185.0      130.1     13.9       9.3
Decisions            16         18.0       14.0      11.7       9.1
APB read data        32         15.6       10.0      8.2        5.6
APB write data       24         48.6       38.6      29.8       25.2
APB controls         3          39.8       21.1      26.0       25.0
Scan outputs         9          129.8      54.0      109.6      46.0
All                  174        210.6      82.5      109.6      14.1
===================  =========  =========  ========  =========  ========

Distances are in um. Run r08 counted four registers behind the APB controls and
175 in all. ``make port-distances`` reports each pin group on its own, and the mean
of an interface is that of its groups, weighted by their register counts. The APB
write data, controls and scan outputs have no fence: the first two reach registers
of the register block through its decoding, and the scan outputs leave from the
last flop of each chain, wherever the stitch ends it.

2.3 Macros and keep-outs
------------------------

The ten SRAM macros stand in two rows, flush with the north and south core edges, in
the east of the block. The next table gives their places on the routed layout of run
r20, which are those of releases 1.0 to 1.2. The instances are those of the bank
map.

========================================  ======  ======================================
Instance                                  Orient  Box (um)
========================================  ======  ======================================
``u_history.u_bank0.u_lo.u_mem``          S       (79.650, 81.624) to (96.370, 123.624)
``u_history.u_bank0.u_hi.u_mem``          FS      (110.370, 81.624) to (127.090, 123.624)
``u_history.u_bank1.u_lo.u_mem``          S       (129.090, 81.624) to (145.810, 123.624)
``u_history.u_bank1.u_hi.u_mem``          FS      (159.810, 81.624) to (176.530, 123.624)
``u_reorder.u_buf0.u_mem``                S       (178.530, 81.624) to (186.890, 123.624)
``u_history.u_bank2.u_lo.u_mem``          FN      (79.650, 2.160) to (96.370, 44.160)
``u_history.u_bank2.u_hi.u_mem``          N       (110.370, 2.160) to (127.090, 44.160)
``u_history.u_bank3.u_lo.u_mem``          FN      (129.090, 2.160) to (145.810, 44.160)
``u_history.u_bank3.u_hi.u_mem``          N       (159.810, 2.160) to (176.530, 44.160)
``u_reorder.u_buf1.u_mem``                FN      (178.530, 2.160) to (186.890, 44.160)
========================================  ======  ======================================

Each macro has a halo of 1 um on every side, in which no cell is placed. A soft
placement keep-out 2 um wide runs along each macro's pin face outside the halo. It
keeps global placement off the SRAM pins and leaves room for the hold buffers of the
SRAM inputs. The two macros of a bank face each other across a 14 um channel, and the
reorder macros face the east core edge across 10 um. All of these lie inside the
block and are its own.

The level above sees the block through its abstract (section 8). It routes to the
block's pins from the die edge, never across the block, and meets the supply on the
M9 straps.

2.4 Spare cells
---------------

The layout contains 29 clusters of spare cells, so that a later ECO can be made in
metal alone. They hold 464 spare cells and 29 tie cells, 493 cells in all. Each
cluster has 16 spares (inverters, buffers, NAND, NOR, AOI and OAI gates, an AO22 as
the mux, a scan flop and a clock gate) and a tie cell. The flow notes, section 3,
list them by master. The clusters were placed after the first global placement,
more of them where the logic is dense and none over the SRAMs, and are fixed.

Every input of a cluster, the clock pins of its flop and clock gate included, is
tied low to the cluster's own tie cell, and every output is left open. The spare
flops and clock gates are therefore on no scan chain and no clock tree, and the
counts of sections 4 and 6 leave them out. Together the spares draw 0.002 mW on the
workload (run r20). ``doc/spare_cells.csv`` gives the centre of each cluster in
block coordinates and its cells by master. Most clusters lie west of the macros.
Of the eleven in the east, nine stand in the channel between the two macro rows,
one between the two macros of bank 1 and one east of ``u_reorder.u_buf1.u_mem``.

The metal-only ECO of release 1.4 took 30 spares into use, in clusters 0, 2, 3 and
4 near the APB registers, and moved the inputs of four replaced gates to the tie net
of cluster 0 (section 11). ``doc/spare_cells_eco.csv`` and
``doc/spare_cells_eco_status.csv`` give release 1.4's clusters and each spare with
its use. The next table gives the spares of release 1.4 by master, as ``make
eco-spare-table`` counts them in the ECO layout. A tie cell counts as used when its
net reaches a cell outside its cluster.

========================  =====  ====  ====
Master                    Cells  Used  Free
========================  =====  ====  ====
``AO22x1_ASAP7_75t_L``       29     4    25
``AOI22x1_ASAP7_75t_L``      29     2    27
``BUFx2_ASAP7_75t_L``        29     0    29
``BUFx3_ASAP7_75t_L``        29     0    29
``ICGx2_ASAP7_75t_L``        29     0    29
``INVx1_ASAP7_75t_L``        58     6    52
``INVx1_ASAP7_75t_SL``       29     2    27
``INVx4_ASAP7_75t_SL``       29     2    27
``NAND2x1_ASAP7_75t_L``      29     2    27
``NAND2x1_ASAP7_75t_SL``     29     2    27
``NOR2x1_ASAP7_75t_L``       29     3    26
``NOR2x1_ASAP7_75t_SL``      29     3    26
``OAI21x1_ASAP7_75t_L``      29     2    27
``OAI22x1_ASAP7_75t_L``      29     2    27
``SDFHx1_ASAP7_75t_L``       29     0    29
``TIELOx1_ASAP7_75t_L``      29     1    28
total                       493    31   462
========================  =====  ====  ====

3 Power
=======

3.1 Grid and bumps
------------------

VDD and VSS enter the block only on its M9 straps. They run north-south over the
whole core height, from y = 2.151 to 123.669 um, and are 1.6 um wide. Each rail has a
strap every 50 um, and the rails are 25 um apart. Below M9 each rail runs every
8.1 um on M8 (1.92 um wide), every 10.8 um on M7 and every 5.4 um on M5 and M6, with
follow-pins on M1 and M2. The SRAM supply pins on M4 join the grid through M5 straps across each
macro.

The block's drop was computed for 16 um bumps on the straps, each rail every 50 um in
both directions, with the rails staggered by 25 um. Each bump was taken as an ideal
supply at five feed points on its strap, at -6, -3, 0, +3 and +6 um from its centre,
which gives 40 points on VDD and 60 on VSS. The next table gives the straps and bump
centres in block coordinates. The chip's bump array must fall on these places when
the block is placed.

=====  ===============================  =====================  =====
Rail   Straps, x (um)                   Bump rows, y (um)      Bumps
=====  ===============================  =====================  =====
VDD    36.2, 86.2, 136.2, 186.2         37.91, 87.91           8
VSS    11.2, 61.2, 111.2, 161.2         12.91, 62.91, 112.91   12
=====  ===============================  =====================  =====

3.2 Static drop
---------------

The specification allows 3% static drop per rail. In a hierarchy that limit is divided
between the levels, since their drops add. The block's share is its own drop from the
feed points to the cells, at the typical corner (0.7 V) and at the power of the
bench's workload at 1.0 GHz. The rest is left to the level above, for the path from
the supply to the bumps and onto the straps.

The next table gives the block's drop and what remains. These figures rest on the
SRAMs' typical-only power views and are estimates.

=====  ==================  ============  ===========================  ======
Rail   Block drop          Limit         Left to the level above      Run
=====  ==================  ============  ===========================  ======
VDD    1.11% (7.77 mV)     3% (21 mV)    1.89 points (13.23 mV)       r20
VSS    1.32% (9.25 mV)     3% (21 mV)    1.68 points (11.75 mV)       r20
=====  ==================  ============  ===========================  ======

The worst drop on VDD is at a hold buffer at (158.49, 97.47) um, and on VSS at
``u_reorder.u_buf0.u_mem``, at (182.71, 102.84) um. Release 1.2 had 1.15% and 1.41%
(run r16), so the share left to the level above has grown on both rails.

The block draws 63.89 mW at that workload (run r20, an estimate), 8.48 mW (11.7%)
less than release 1.2's 72.37 mW (run r18). Leakage is 1.37 mW of it. Each 256x64
macro is counted with a fixed 1.5 mW and each 256x32 macro with 1.0 mW, on top of
its timing model's power. The next table gives the power by kind of cell in mW, for
release 1.2 (run r18) and release 1.3 (run r20), as ``make power-breakdown`` groups
the sign-off power report. The cells are counted on the layout of run r20.

================================  ======  ===========  ===========
Kind                              Cells   Release 1.2  Release 1.3
================================  ======  ===========  ===========
History macros                    8       22.59        14.73
Reorder macros                    2       5.66         5.65
Fixed power per macro             10      14.00        14.00
Registers                         7,264   13.32        13.36
Combinational logic               34,062  10.86        10.68
Clock-tree buffers                215     2.97         2.94
Repair buffers                    1,789   1.74         1.39
Hold buffers                      2,267   1.15         1.05
Port buffers and clock gates      193     0.08         0.09
Spare cells                       464     none         0.00
Total                                     72.37        63.89
================================  ======  ===========  ===========

The bank clock gates save 7.86 mW in the history macros, more than in steady state,
because the workload leaves the pairs idle for a larger share of its cycles
(detector specification, section 8.3). The standard cells draw 29.51 mW against
30.12 mW, mostly because fewer repair and hold buffers were needed.

The next table gives the power of the registers and combinational logic by unit, in
mW. Each combinational cell is counted with the unit of the nearest register or
macro that it feeds. Release 1.2's figures are those of the detector
specification, section 8.1 (run r18), and the registers are counted on the layout
of run r20.

===============  =========  ===========  ===========
Unit             Registers  Release 1.2  Release 1.3
===============  =========  ===========  ===========
u_extend         1,880      9.68         9.67
u_path           2,285      6.32         6.35
u_select         1,551      6.06         5.93
u_history        280        0.92         0.88
u_ingress        216        0.66         0.67
u_coef           806        0.22         0.21
u_reorder        70         0.16         0.16
u_traceback      53         0.09         0.10
Others           123        0.07         0.07
===============  =========  ===========  ===========

4 Clocks
========

The block has two clocks, ``clk`` at 1.0 GHz and ``pclk`` at 100 MHz, which are
asynchronous to each other. Each has its own tree from its pin on the south edge. The
``clk`` tree reaches 7,187 registers and the clock pins of the ten SRAMs. The eight
history macros are clocked through the clock gates of their bank pairs, each of
which drives its two macros through a tree buffer, and the two reorder
macros hang on leaf buffers of their own. The block has 12 clock gates, eight in the
coefficient file and four on the history banks, with ``scan_en`` at their test
enable. The ``pclk`` tree reaches 77 registers.

The figures below were measured on the routed layout with the SDC of mode func and
parasitics extracted from the layout, one corner per tool run. Each arrival is taken
midway between the early and the late arrival, as the constraints take it. The
driving cell of the constraints is left off, as it is for the timing models, so the
arrivals count from an ideal edge at the clock pin. A slower edge from the level above
adds to them.

The next table gives the insertion delay of ``clk`` in ps (run r20). The SRAM
clocks are taken at the macros' pins, behind the bank clock gates.

======  ============  =====  =====  =====  =====
Corner  Sinks         Count  Min    Mean   Max
======  ============  =====  =====  =====  =====
SS      registers     7187   138.7  145.4  156.1
SS      SRAM clocks   10     153.3  159.5  162.5
TT      registers     7187   102.5  108.5  116.9
TT      SRAM clocks   10     113.6  118.7  121.3
FF      registers     7187   82.0   87.9   95.2
FF      SRAM clocks   10     91.5   95.9   98.8
======  ============  =====  =====  =====  =====

The next table gives the insertion delay of ``pclk`` in ps (run r20).

======  ============  =====  =====  =====  =====
Corner  Sinks         Count  Min    Mean   Max
======  ============  =====  =====  =====  =====
SS      registers     77     21.4   21.9   22.2
TT      registers     77     16.5   17.2   17.5
FF      registers     77     13.8   14.6   15.0
======  ============  =====  =====  =====  =====

The port delays of the constraints refer to the clock at one register whose arrival
lies near the mean arrival of its clock's registers. The port budgets (400 ps on the
sample and coefficient inputs, 450 ps on the tentative decisions, 500 ps on the final
decisions and 4 ns on the APB) therefore count from that arrival. The next table gives
the skew of each tree and the arrival at the register chosen in each run, in ps
(run r20).

=====  ======  ===============  ===============  =========
Clock  Corner  Skew, registers  Skew, all sinks  Reference
=====  ======  ===============  ===============  =========
clk    SS      17.4             23.8             145.4
clk    TT      14.4             18.7             108.5
clk    FF      13.1             16.8             87.9
pclk   SS      0.8              0.8              21.9
pclk   TT      1.1              1.1              17.2
pclk   FF      1.2              1.2              14.6
=====  ======  ===============  ===============  =========

Sign-off's clock check bounds how far the arrival at each port register may lie
from the clock's mean arrival. In run r20 the worst port register was 5.7 ps from
it on ``clk`` (122 registers, limit 50 ps) and 0.5 ps on ``pclk`` (69 registers,
limit 500 ps), both at SS. The clock slew was at most 42.3 ps at TT, against a
limit of 60 ps.

The level above must deliver ``clk`` to the block's pin earlier than to its own
registers at the equalizer and PCS interfaces, by the block's mean register arrival
(145.4 ps at SS, 108.5 ps at TT and 87.9 ps at FF). Any difference between the two
comes out of the port budgets, at every corner. The same holds for ``pclk`` against
the APB master, where the 4 ns budgets leave far more room. The two clocks need no
balance between them. The timing models give each tree's insertion as a function of
the slew at the pin (``min_clock_tree_path`` and ``max_clock_tree_path`` on ``clk``
and ``pclk``), which a tree builder of the level above can take as the pin's own
delay.

The next table gives the worst slack of each mode and corner over all timed paths,
the ports included, in ps, for release 1.4 (run r25). Paths through the SRAMs rest
on their typical-only timing views. Release 1.4 differs from release 1.3 in the
shift mode alone, where the worst path now runs through a spare gate of the ECO
into ``u_cdc.port_enable[1]`` (+839.1 ps at SS in release 1.3).

=====  ======  ======  =====
Mode   Corner  Setup   Hold
=====  ======  ======  =====
func   SS      +36.6   +26.6
func   TT      +297.3  +15.7
func   FF      +433.8  +7.1
shift  SS      +776.3  +26.6
shift  TT      +846.6  +15.7
shift  FF      +886.3  +7.1
=====  ======  ======  =====

5 Resets
========

Each clock domain has its own active-low reset, ``rst_n`` for the core and
``presetn`` for the APB side. Each is asserted asynchronously and released through a
synchronizer of its own clock. Every register outside the synchronizers takes the
reset at a clock edge, so a reset takes effect only while its clock runs. The edges at
which each reset takes effect and ends are given in the interface specification,
section 7.

The design needs no order between the two resets, and either can be asserted alone at
any time, held low for at least 30 ns (three pclk periods). At power-up both are asserted, and each is held until both clocks have given
at least two edges, so that the reset values are taken as the interface
specification, section 7, gives. The next table summarizes what the block does when
only one domain is reset.

=================  ===========================================================
Reset alone        Outcome
=================  ===========================================================
``rst_n``          The core pipeline, coefficients, slot counter and history
                   schedule are reset, and every output is driven invalid from
                   the third clk edge after the fall. Configuration and status
                   are kept. Samples and updates are accepted again four clk
                   edges after the first edge at which ``rst_n`` is high.
                   Alignment then starts again, every port takes the start
                   state, and decisions stay invalid for 896 cycles after the
                   schedule starts.
``presetn``        The APB registers and, at clk edges, the core's copy of the
                   configuration are reset, so every port is disabled from clk
                   edge ``c`` (release 1.4). ``pready`` stays low until the
                   release. Traffic goes on, and samples captured before ``c``
                   keep their decisions. A transfer can complete four pclk
                   edges after the first edge at which ``presetn`` is high, and
                   software enables the ports again (section 11.1).
=================  ===========================================================

A tag error event that has not reached the pclk domain when ``rst_n`` falls can be
lost. One raised while ``presetn`` is low sets its STATUS bit after the release. A
write to CTRL or RESTART holds ``pready`` low until the clk domain has taken it, so
such a write completes only while ``clk`` runs.

The clock gates of the history banks take their enable from a register without
reset, which is loaded at every clk edge. After power-up with ``rst_n`` low, the
gated macro clocks are unknown up to the fifth clk edge and low from the sixth on
(detector specification, section 8.3), and a simulation of the level above will
show them so.

6 Scan
======

Every flop is a scan flop except the first two stages of each reset synchronizer,
which have an asynchronous clear and are on no chain. The 7,258 scan flops are
stitched by location into nine chains. ``scan_en`` high shifts every chain and opens
every clock gate, the four bank gates of the history macros included. The spare
flops of section 2.4 are on no chain. Shift runs at 100 MHz on both clocks, with
both resets released.

The next table gives the chains of the routed netlist of run r20, as the project's
scan shift check found them.

=====  =====  =====  =================  ==================  =================
Chain  Flops  Clock  Scan in            Scan out            Data at scan out
=====  =====  =====  =================  ==================  =================
0      897    clk    ``scan_in[0]``     ``scan_out[0]``     inverted
1      898    clk    ``scan_in[1]``     ``scan_out[1]``     as shifted in
2      898    clk    ``scan_in[2]``     ``scan_out[2]``     as shifted in
3      898    clk    ``scan_in[3]``     ``scan_out[3]``     as shifted in
4      898    clk    ``scan_in[4]``     ``scan_out[4]``     as shifted in
5      898    clk    ``scan_in[5]``     ``scan_out[5]``     as shifted in
6      898    clk    ``scan_in[6]``     ``scan_out[6]``     as shifted in
7      898    clk    ``scan_in[7]``     ``scan_out[7]``     as shifted in
8      75     pclk   ``scan_in[8]``     ``scan_out[8]``     inverted
=====  =====  =====  =================  ==================  =================

Each flop passes its data on from its inverted output, so a chain with an odd number
of inversions delivers the complement of what was shifted in. A full load of chains
0 to 7 takes 898 shift cycles (8.98 us at 100 MHz).

The SDC of mode shift sets both clocks to 10 ns, holds ``scan_en`` at 1 and gives
every port a budget of 4 ns each way, against ``clk`` for chains 0 to 7 and against
``pclk`` for chain 8. Both modes hold ``scan_en`` constant, so its own paths are not
timed. The tester or the level above must let ``scan_en`` settle before the first
shift edge and before the capture edge. A capture with ``scan_en`` low runs the
functional paths at 10 ns, which mode func times at 1 ns. The two clocks stay
asynchronous in both modes, and no chain crosses between them.

7 Release set-up and bank map
=============================

The SRAM views come from the release set-up script, ``scripts/release_setup.tcl``. It
reads the kit's SRAM views under ``$FLOW_HOME/platforms/asap7``, leaves out the shape
that the release withdraws (``fakeram_256x128``) and every shape without a Liberty
view, and fails when a macro that the caller names is withdrawn or missing. It writes
three files into the folder given. The next table lists them.

==============  ============================================================
File            Contents
==============  ============================================================
``macros.mk``   make variables ``RELEASE_MACROS``, ``RELEASE_WITHDRAWN``,
                ``RELEASE_LEFS``, ``RELEASE_LIBS_SS``, ``RELEASE_LIBS_TT``,
                ``RELEASE_LIBS_FF``, ``RELEASE_GDS`` and ``RELEASE_MODELS``
``macros.tcl``  the same lists as Tcl variables (``release_lefs``,
                ``release_libs_ss`` and so on)
``macros.txt``  a table of each macro's views and the shapes left out
==============  ============================================================

The block's ``make release`` runs it as

    tclsh scripts/release_setup.tcl build/release fakeram_256x64 fakeram7_256x32

with ``FLOW_HOME`` set, and again whenever the script or any SRAM view changes. The
chip's build calls it the same way, once before synthesis, with its own output folder
and every SRAM that its netlist names. It then takes every SRAM view from those
lists and none from the kit's folders directly, so a netlist that names a withdrawn
shape fails to build. Every corner's list names the same Liberty file, because the
kit characterizes the SRAMs at the typical corner only. The kit ships no SRAM layout,
so ``RELEASE_GDS`` is empty.

The bank map gives every macro instance and the bits that it holds. Instances are
named with slashes there, and a flattened netlist joins the levels with a period.

8 Hand-off views
================

``make views`` writes the hand-off views of the routed block into ``build/views``. The
next table lists each view and what it leaves to the level above.

======================  =====================================  ====================================
View                    Contents                               Left out or left to the level above
======================  =====================================  ====================================
``dfse.gds``            the routed and merged layout           the SRAMs are empty cells, because
                                                               the kit ships no layout for them
``dfse.v``              netlist without supplies               tap, filler and decap cells
``dfse.pg.v``           netlist with VDD and VSS               tap, filler and decap cells
``dfse.lef``            abstract with the signal pins, VDD     the block's wires, which the
                        and VSS on the M9 straps, and          obstructions cover except around
                        obstructions                           the pins and along the straps
``dfse.spef``           parasitics of the routed layout        one extraction, used at every corner
``dfse_func.sdc``       constraints of mode func               ``scan_en`` paths, held at 0
``dfse_shift.sdc``      constraints of mode shift              ``scan_en`` paths, held at 1
``dfse_func_SS.lib``    timing model of mode func at SS, and   OCV on the delays to the outputs,
                        likewise ``_TT`` and ``_FF``           the ports' driving cell,
                                                               exceptions with ``-to``
``dfse_shift_SS.lib``   timing model of mode shift at SS, and  as for mode func
                        likewise ``_TT`` and ``_FF``
======================  =====================================  ====================================

The abstract's VDD and VSS pins are the M9 straps of section 3.1. Its obstructions
cover the whole die on every layer in use, less a keep-out around each signal pin that
runs to the nearest die edge and a lane along the full length of each strap. The
inside stays closed because the abstract does not hold the block's wires to spacing
accuracy.

The SDC views are written with all three corners loaded, so the register that the port
delays refer to is near the mean arrival at every corner. They name the driving cell
without its library, so that a timing run at any corner finds it. Each timing model was
written with only its own corner loaded and without the driving cell, which the level
above replaces with its own. The setup and hold checks at the inputs carry the
constraints' OCV derates. The delays to the outputs carry none, so the level above
applies its own 5% to them. Timing through the SRAMs rests on their typical-only
views at every corner, and figures that use it are estimates.

``make check-views`` checks the views: the pins of the abstract and of each model
against the netlist, each pin of the abstract at its place in the pin plan, the
supply pins against the layout's M9 straps, no obstruction over a pin or its way
out, and each model's clock-to-output falling from SS to TT to FF. It also requires
eight damaged copies of the views to fail (a pin missing, two pins swapped, a
supply pin missing, a strap moved, an obstruction over a pin, a model missing and
two models out of corner order), and in run r20 all eight did. ``make
compare-views`` times a few port arcs of each model against the routed block at the
same corner. The next table gives some of them at SS in ps (run r20). The setup and
hold figures agree within 0.1 ps, and the block's output delays differ from the
model's by the 5% derate only.

============  ==============  =====  =====  ====================
Port          Arc             Model  Block  Block without derate
============  ==============  =====  =====  ====================
smp_data[0]   setup, hold     -26.4  -26.4  -38.0
                              87.9   87.9   75.7
paddr[2]      setup, hold     305.4  305.3  289.7
                              -40.2  -40.2  -45.1
dec_valid     latest output   309.4  324.8  309.3
tdec_data[0]  latest output   297.9  312.6  297.7
scan_out[0]   latest output   307.6  322.6  307.2
              (mode shift)
============  ==============  =====  =====  ====================

The abstract of release 1.3 has the pins of release 1.2, shape by shape (section
2.2). The timing models are new, and every arc of the table differs from release
1.2's, so the level above must take the models of release 1.3.

9 Known limitations
===================

The following points are open or rest on estimates. They are the block's open items
as they bear on the chip, and the open items document gives each in full, with its
evidence, in sections 1 to 5.

- The survivor count is 8, read from the ID register. A literal reading of the plan's
  sizing rule would give 9, which the select network would also allow. The survivor
  count document, section 5, gives both readings.
- The static drop of section 3.2 and the power rest on the SRAMs' typical-only power
  views and are estimates. Hold at the SRAM data inputs rests on their typical-only
  timing views, so the flow repairs those inputs against 10 ps more hold
  uncertainty than the constraints hold.
- The DRC check runs on 52 of the die's 260 windows a run. On the release 1.3
  layout the deck at the default draw passed with no violation outside the rules
  that stock blocks break too (run r20). The draws of seeds 1 to 40 reach 202
  windows, counted from their clips with no deck run, and 58 windows were never
  drawn, against 63 on release 1.1 (run r13). They lie over the macros, along the
  east column and at a few edges, and hold few or no logic cells.
  ``runs/r21_drc_windows.txt`` lists them. ASAP7 has no LVS deck, so LVS traced the
  metal to the cells' pins and extracted no device.
- A few faults of the RTL change nothing at the ports, by reasoning and not by proof
  (run r09), so the bench cannot catch them: enables of the reorder and history
  macros that read or write where nothing uses the data, the reset values of a merge
  flag and of the history row valid, a removed duplicate's saturated metric, and a
  level compare for a level that never occurs. With the bank clock gates, a history
  bank enable stuck high also holds that pair's gate open in idle cycles, which
  costs power only. The mutants that survived sign-off in run r20 (a reorder write
  enable and a history bank enable stuck high, and a merge flag's clear) change
  nothing at the ports by the same reasoning.
- The project's bank enable check holds each history bank clock gate to the
  schedule in every cycle, through and after each reset, and fails on a pair's
  enable held high, which the bench cannot see.
- A fault in the duplicate compare that removes a survivor differing from the one
  ahead only by 0 against +2 in one pair of its oldest decision is not seen at the
  ports in any case searched. The fault that keeps an exact duplicate is caught by a
  directed case.
- The ports do not show which pclk cycle a STATUS read samples. That a set wins over a
  clear in the same cycle is checked only through the order of events at the ports.
- The GDS holds the SRAMs as empty cells, the timing models leave the 5% OCV on the
  output delays to the level above, and the abstract obstructs the inside of the die
  (section 8).
- The assertion that the internal resets change only at a clock edge is checked in
  the bench's own build, not in the sign-off run.
- The equivalence checks compare the netlist with ``scan_en`` at 0. The scan chains
  are checked by the project's own shift simulation through all nine chains.

10 Register change of release 1.2
=================================

Release 1.2 changes the register interface and nothing else. The clk-domain logic,
the latencies, the pins, the outline and the timing views' arcs are those of release
1.1. Release 1.3 keeps the change unaltered, and its ID register still reads
0xDF5E0803 (revision 3). The next table gives the change, which the interface
specification, section 6, specifies in full.

==========  ======================  ==================================================
Register    Release 1.1             Release 1.2
==========  ======================  ==================================================
ID          0xDF5E0802 (rev. 2)     0xDF5E0803 (rev. 3)
RESTART     write 1 restarts the    write 1 restarts the port and clears its
            port                    STATUS.TAG_ERR bit, at the write's setup edge
STATUS      RW1C                    RW1C, and cleared by a RESTART write of 1
==========  ======================  ==================================================

To restart port ``s`` with a clean tag error bit, software does the following.

1. It makes sure that no tag error of the port can still be in flight: the port's
   slots carry no wrong tag for at least 12 pclk cycles (120 ns) before the next
   step. Events from earlier slots have then reached STATUS.
2. It writes RESTART with bit ``s`` set. ``pready`` stays low until the clk domain
   has taken the restart, at most 12 pclk cycles. The bit is cleared at the edge
   that captures the write's setup phase.
3. STATUS.TAG_ERR[s] then holds only events from slots captured at that edge or
   later, and none of them is lost.

Software written for revision 2, which writes RESTART and then clears STATUS, still
works, and the STATUS write is no longer needed for a stale error. A RESTART write
clears nothing while the APB registers are in reset, and events held through an APB
reset arrive at ``f+4`` and ``f+10`` (interface specification, section 7.2). Each reset
must be held low for at least 30 ns.

11 Register change of release 1.4
=================================

Release 1.4 changes the reset value of CTRL and nothing else. The clk-domain logic,
the latencies, the schedule, the pins and the outline are those of release 1.3. The
next table gives the change, which the interface specification, sections 6 and 7.2,
specifies in full.

==========  ======================  ==================================================
Register    Release 1.3             Release 1.4
==========  ======================  ==================================================
ID          0xDF5E0803 (rev. 3)     0xDF5E0804 (rev. 4)
CTRL        resets to 0x000000FF,   resets to 0x00000000, so every port is disabled
            every port enabled      after power-up and after each APB reset
==========  ======================  ==================================================

11.1 Bring-up
-------------

After power-up the block drives no valid decision until software enables a port.
Software brings the ports up as follows.

1. It holds ``rst_n`` and ``presetn`` low for at least 30 ns, with both clocks
   running, and releases them.
2. It reads ID and checks for 0xDF5E0804. The first transfer completes at the
   earliest four pclk edges after ``presetn`` is high.
3. The equalizer sends samples on every slot from the release of ``rst_n`` on, so
   that the block aligns and starts its schedule. Slots of disabled ports are idle,
   and their decisions stay invalid.
4. Once the equalizer of port ``s`` has converged, software writes CTRL with bit
   ``s`` set, keeping the bits of ports already enabled. ``pready`` stays low until
   the clk domain has taken the value, at most 12 pclk cycles. The port takes the
   start state at its first processed sample after that, and its first final
   decision follows 896 cycles after that sample.
5. It clears STATUS by a write of 0xFF before it relies on tag errors, because
   events raised while the ports were disabled are still recorded.

After power-up every port holds the start state until its first processed sample,
so the slots of a port may stay valid while software enables it. After an APB reset
alone the ports are disabled again from the clk edge given in the interface
specification, section 7.2, while the schedule runs on, and each port keeps the
survivors of its last processed sample. Software then repeats steps 2, 4 and 5,
and the equalizer keeps the slots of each port invalid from the setup of its CTRL
write until the write completes. Otherwise a sample captured at the clk edge at
which the port is enabled is processed from the old survivors (interface
specification, section 3.2). After a core reset alone the ports keep their enables
and take the start state when the schedule restarts.
