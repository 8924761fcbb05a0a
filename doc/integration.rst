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

Every figure names the run that made it. Release 1.6, which is handed off, is a full
layout of the sources at register revision 5, in which the ID register reads
0xDF5E0805 (section 11). A port enabled or restarted at the clk edge of its own
sample takes the start state at that sample, and a CTRL or RESTART write held across
an APB reset takes effect once (interface specification, sections 3.2 and 7.2). The
rest of the function is that of release 1.5. Each of the ten SRAMs is clocked
through a clock gate of its own, which passes only the edges at which the macro is
read or written. Two changes to what the macros hold make use of the gates
(detector specification, sections 8.2 and 8.3):

- the history's lo macro holds every parent, so that a merge read clocks it alone,
- the reorder buffer holds two decisions a row, so that each reorder macro is
  clocked in half of its cycles.

In one schedule period of steady state at the end of the bench's workload (detector
specification, section 8.5), release 1.6 draws 62.15 mW at TT against the goal of
65.0 mW, and over the whole workload it draws 57.60 mW (run r38). Release 1.5 drew
61.91 mW and 57.36 mW (run r30). The static drop of release 1.6 is 1.10% on VDD and
1.16% on VSS (run r38). Power and drop rest on the SRAMs' typical-only views and are
estimates.

The floorplan, pin plan, power grid and clock structure are those of release 1.5,
whose pins, outline, macro places and grid are those of release 1.1. Placement, the
clock tree as built and routing are new, so the figures of sections 2 to 8 are given
for release 1.6. Run r38 is the sign-off run of the release 1.6 layout at commit
a1907fc, with the record renewed. Its routed DEF has SHA-256
85f5d2a250b36252cd74ab2961620c0181302db3b2170833661384508aa00196, and the clock
figures were measured on that layout with ``scripts/integration_figures.tcl``.
Release 1.0 (runs r08 and r11) had the same outline, macros and grid, with the pins
where the pin placer left them. Figures that rest on the SRAMs' typical-only views
are estimates.

Release 1.5 was a full layout on new base layers, and it brought in the SRAM clock
gates. Release 1.4 was a metal-only ECO on the routed layout of release 1.3, which
brought in the history bank clock gates, power recovery on the global routes and the
spare cells. The release history gives every release with its commit and its runs.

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
layout and the abstract to it (run r38 and the views written from its layout). The
abstract's 212 pins equal those of release 1.5 shape by shape
(``scripts/lef_pins_compare.py`` against the views of release 1.5).

.. include:: pin_plan.rst

The port registers of the samples, coefficients, tentative decisions, decisions and
APB read data lie within the fences named in the table, which run from 1 um to 6 um
into the core along their pins. The next table gives the Manhattan distance from each
pin to its port registers on the routed layout, by interface, from ``make
port-distances`` (run r38, against release 1.5's run r30). The registers are
counted on the layout of run r38.

===================  =========  =========  ========  =========  ========
Interface            Registers  Worst r30  Mean r30  Worst r38  Mean r38
===================  =========  =========  ========  =========  ========
Samples              36         21.6       13.5      21.6       12.6
Coefficients         38         20.8       15.6      22.1       15.5
Tentative decisions  16         14.0       11.3      13.4       10.3
Decisions            16         11.1       8.8       14.1       9.6
APB read data        32         8.8        5.7       7.8        5.6
APB write data       23         30.0       24.9      28.8       24.4
APB controls         3          24.8       24.4      25.4       24.7
Scan outputs         9          175.5      60.2      179.6      46.9
All                  173        175.5      16.1      179.6      15.0
===================  =========  =========  ========  =========  ========

Distances are in um. Run r30 counted 174 registers in all, four of them at the APB
controls. ``make port-distances`` reports each pin group on its own, and the mean of
an interface is that of its groups, weighted by their register counts. The APB
write data, controls and scan outputs have no fence: the first two reach registers
of the register block through its decoding, and the scan outputs leave from the
last flop of each chain, wherever the stitch ends it.

2.3 Macros and keep-outs
------------------------

The ten SRAM macros stand in two rows, flush with the north and south core edges, in
the east of the block. The next table gives their places on the routed layout of run
r38, which are those of releases 1.0 to 1.5. The instances are those of the bank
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
metal alone. They hold 464 spare cells and 29 tie cells, 493 cells in all, and every
one of them is free in release 1.6 (run r38). Each cluster has 16 spares (inverters,
buffers, NAND, NOR, AOI and OAI gates, an AO22 as the mux, a scan flop and a clock
gate) and a tie cell. The flow notes, section 3, list them by master. The clusters
are placed anew with each full layout, after the first global placement, more of
them where the logic is dense and none over the SRAMs, and are fixed.

Every input of a cluster, the clock pins of its flop and clock gate included, is
tied low to the cluster's own tie cell, and every output is left open. The spare
flops and clock gates are therefore on no scan chain and no clock tree, and the
counts of sections 4 and 6 leave them out. Together the spares draw 0.002 mW (run
r38). ``doc/spare_cells.csv`` gives the centre of each cluster in block coordinates
and its cells by master, and ``doc/spare_cells_status.csv`` gives each spare with
its place and use. Most clusters lie west of the macros. Of the thirteen in the east,
ten stand in the channel between the two macro rows, two between the two macros of
bank 0 and one between the two macros of bank 2.

Release 1.4 kept the clusters of release 1.3, and its metal-only ECO took 30 of
their spares and one tie cell into use. The release history, section 5.2, gives
those spares by master and cluster.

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
steady-state window of the bench's workload at 1.0 GHz (section 3.3). The rest is
left to the level above, for the path from the supply to the bumps and onto the
straps.

The next table gives the block's drop and what remains. These figures rest on the
SRAMs' typical-only power views and are estimates.

=====  ==================  ============  ===========================  ======
Rail   Block drop          Limit         Left to the level above      Run
=====  ==================  ============  ===========================  ======
VDD    1.10% (7.67 mV)     3% (21 mV)    1.90 points (13.33 mV)       r38
VSS    1.16% (8.12 mV)     3% (21 mV)    1.84 points (12.88 mV)       r38
=====  ==================  ============  ===========================  ======

The worst drop on VDD is at a hold buffer at (158.49, 100.17) um, and on VSS at
another hold buffer at (158.46, 89.10) um. Release 1.5 had 1.11% on VDD and 1.05% on
VSS at its steady-state power of 61.91 mW (run r30). The share left to the level
above has therefore shrunk by 0.11 points on VSS and grown by 0.01 points on VDD.

3.3 Power
---------

Power is judged at TT with extracted parasitics in one schedule period of steady
state at the end of the bench's workload, from 2,400 to 3,424 ns, as the detector
specification, section 8.5, defines it. The block draws 62.15 mW there against the
goal of 65.0 mW, and 57.60 mW over the whole workload, in which the macros idle for
longer before every port is in service (run r38). On the workload of seed 2 it draws
62.12 mW in the same window (run r38). Release 1.5 drew 61.91 mW in steady state and
57.36 mW over its workload (run r30). Leakage is
1.37 mW, of which the macros hold 1.29 mW. Each 256x64 macro is counted with a fixed
1.5 mW and each 256x32 macro with 1.0 mW, on top of its timing model's power. All of
these figures rest on the SRAMs' typical-only power views and are estimates.

The next table gives the steady-state power by kind of cell in mW, for release 1.5
(run r30) and release 1.6 (run r38), as ``make power-breakdown`` groups the sign-off
power report. The split of the registers between clock pins and data is itself an
estimate. One register of release 1.6, whose master has no register that is quiet
in the window, is not split and is counted with the data.

======================================  ======  ======  ===========  ===========
Kind                                    Cells   Cells   Release 1.5  Release 1.6
                                        1.5     1.6
======================================  ======  ======  ===========  ===========
History lo macros                       4       4       8.61         8.61
History hi macros                       4       4       5.91         5.91
Reorder macros                          2       2       2.99         2.99
Fixed power per macro                   10      10      14.00        14.00
Register clock pins                     7,398   7,398   8.40         8.36
Register data                                           5.32         5.37
Combinational logic                     34,381  34,269  11.22        10.94
Clock-tree buffers                      247     219     2.98         3.15
Clock gates                             18      18      0.02         0.02
Hold buffers at SRAM inputs             586     541     0.60         0.68
Other hold buffers                      1,685   1,763   0.37         0.41
Repair buffers                          1,802   2,104   1.39         1.62
Port buffers                            181     181     0.10         0.09
Scan enable, spares, tie, fill and tap  68,756  69,356  0.00         0.00
Total                                                   61.91        62.15
======================================  ======  ======  ===========  ===========

The macros draw 17.50 mW against 17.51 mW, because the schedule and the SRAM clock
gates are those of release 1.5. Each hi macro and each reorder macro is clocked at
512 of the window's 1,024 edges and each lo macro at 768, and every clocked edge is
an access. The standard cells draw 30.65 mW against 30.40 mW. The registers are the
same, and the new placement and tree moved the rest: the hold, repair and port
buffers draw 0.34 mW more and the clock-tree buffers 0.17 mW more, while the
combinational logic draws 0.28 mW less. Over the whole workload the SRAMs draw
14.55 mW besides their fixed 14.00 mW, and the standard cells 29.06 mW (run r38).
The detector specification, section 8.5, gives releases 1.3 to 1.5 on the whole
workload by group.

The next table gives the steady-state power of the registers and combinational
logic by unit, in mW. Each combinational cell is counted with the unit of the nearest
register, macro or clock gate that it feeds. Release 1.5's figures are those of run
r30, and the registers are counted on the layout of run r38. Release 1.5 had the
same number of registers in every unit.

===============  =========  ===========  ===========
Unit             Registers  Release 1.5  Release 1.6
===============  =========  ===========  ===========
u_extend         1,880      9.74         9.63
u_path           2,285      6.47         6.46
u_select         1,551      6.22         6.15
u_history        284        1.10         1.01
u_ingress        216        0.67         0.67
u_reorder        200        0.39         0.40
u_coef           806        0.18         0.19
u_traceback      53         0.10         0.10
Others           123        0.07         0.07
===============  =========  ===========  ===========

4 Clocks
========

The block has two clocks, ``clk`` at 1.0 GHz and ``pclk`` at 100 MHz, which are
asynchronous to each other. Each has its own tree from its pin on the south edge. The
``clk`` tree reaches 7,321 registers and the clock pins of the ten SRAMs. Each SRAM
is clocked through a clock gate of its own, whose enable is the registered chip
enable of that macro, and each gate drives its macro through a tree buffer behind it
(detector specification, section 8.3). The block has 18 clock gates, eight in the
coefficient file and ten on the SRAMs, with ``scan_en`` at their test enable. The
``pclk`` tree reaches 77 registers.

The figures below were measured on the routed layout with the SDC of mode func and
parasitics extracted from the layout, one corner per tool run. Each arrival is taken
midway between the early and the late arrival, as the constraints take it. The
driving cell of the constraints is left off, as it is for the timing models, so the
arrivals count from an ideal edge at the clock pin. A slower edge from the level above
adds to them.

The next table gives the insertion delay of ``clk`` in ps (run r38). The SRAM
clocks are taken at the macros' pins, behind their clock gates.

======  ============  =====  =====  =====  =====
Corner  Sinks         Count  Min    Mean   Max
======  ============  =====  =====  =====  =====
SS      registers     7321   144.3  149.4  154.3
SS      SRAM clocks   10     157.2  160.5  161.8
TT      registers     7321   108.6  112.5  116.0
TT      SRAM clocks   10     118.6  120.3  121.9
FF      registers     7321   87.6   91.9   94.8
FF      SRAM clocks   10     96.0   97.6   99.6
======  ============  =====  =====  =====  =====

The next table gives the insertion delay of ``pclk`` in ps (run r38).

======  ============  =====  =====  =====  =====
Corner  Sinks         Count  Min    Mean   Max
======  ============  =====  =====  =====  =====
SS      registers     77     51.4   51.7   52.0
TT      registers     77     39.3   39.6   39.9
FF      registers     77     32.5   32.9   33.3
======  ============  =====  =====  =====  =====

The port delays of the constraints refer to the clock at one register whose arrival
lies near the mean arrival of its clock's registers. The port budgets (400 ps on the
sample and coefficient inputs, 450 ps on the tentative decisions, 500 ps on the final
decisions and 4 ns on the APB) therefore count from that arrival. The next table gives
the skew of each tree and the arrival at the register chosen in each run, in ps
(run r38).

=====  ======  ===============  ===============  =========
Clock  Corner  Skew, registers  Skew, all sinks  Reference
=====  ======  ===============  ===============  =========
clk    SS      9.9              17.5             149.4
clk    TT      7.4              13.3             112.5
clk    FF      7.3              12.1             91.9
pclk   SS      0.5              0.5              51.7
pclk   TT      0.6              0.6              39.6
pclk   FF      0.7              0.7              32.9
=====  ======  ===============  ===============  =========

Sign-off's clock check bounds how far the arrival at each port register may lie
from the clock's mean arrival. In run r38 the worst port register was 4.4 ps from
it on ``clk`` at SS (122 registers, limit 50 ps) and 0.5 ps on ``pclk`` at FF (69
registers, limit 500 ps). The clock slew was at most 41.9 ps at TT, against a limit
of 60 ps.

The level above must deliver ``clk`` to the block's pin earlier than to its own
registers at the equalizer and PCS interfaces, by the block's mean register arrival
(149.4 ps at SS, 112.5 ps at TT and 91.9 ps at FF). Any difference between the two
comes out of the port budgets, at every corner. The same holds for ``pclk`` against
the APB master (51.7 ps at SS), where the 4 ns budgets leave far more room. The two
clocks need no balance between them. The timing models give each tree's insertion
as a function of the slew at the pin (``min_clock_tree_path`` and
``max_clock_tree_path`` on ``clk`` and ``pclk``), which a tree builder of the level
above can take as the pin's own delay.

The next table gives the worst slack of each mode and corner over all timed paths,
the ports included, in ps, for release 1.6 (run r38). Paths through the SRAMs rest
on their typical-only timing views, so their slack is an estimate.

=====  ======  ======  =====
Mode   Corner  Setup   Hold
=====  ======  ======  =====
func   SS      +38.7   +23.7
func   TT      +222.4  +14.7
func   FF      +286.5  +8.6
shift  SS      +837.6  +23.7
shift  TT      +889.2  +14.7
shift  FF      +915.8  +8.6
=====  ======  ======  =====

Release 1.5 had +37.1, +298.2 and +349.5 ps of setup and +25.2, +15.5 and +8.7 ps
of hold at SS, TT and FF (run r30). At TT and FF the worst setup path of release 1.6
is the output path from ``u_reorder.macro_data[13]`` to ``scan_out[7]`` in mode
func, and the worst register-to-register paths have +302.0 and +432.8 ps there. The
worst shift path of release 1.5 ran from ``u_cdc.held_events[2]`` to
``u_regs.status[2]`` (+835.5 ps at SS), and that of release 1.6 runs from
``u_cdc.held_events[3]`` to ``u_regs.status[3]``.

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
such a write completes only while ``clk`` runs. Either clock may stop in mode func,
and the interface specification, section 7.4, gives the edges of a reset asserted
while its clock is stopped.

The clock gates of the ten SRAMs take their enables from registers without reset,
which are loaded at every clk edge. After power-up with ``rst_n`` low, the gated
macro clocks are unknown up to the fifth clk edge and low from the sixth on
(detector specification, section 8.3), and a simulation of the level above will
show them so.

6 Scan
======

Every flop is a scan flop except the first two stages of each reset synchronizer,
which have an asynchronous clear and are on no chain. The 7,392 scan flops are
stitched by location into nine chains. ``scan_en`` high shifts every chain and opens
every clock gate, the ten SRAM gates included. The spare flops of section 2.4 are on
no chain. Shift runs at 100 MHz on both clocks, with both resets released. Function
resumes after mode shift once both resets have been asserted as at power-up
(section 5).

The next table gives the chains of the routed netlist of run r38, as the project's
scan shift check found them.

=====  =====  =====  =================  ==================  =================
Chain  Flops  Clock  Scan in            Scan out            Data at scan out
=====  =====  =====  =================  ==================  =================
0      914    clk    ``scan_in[0]``     ``scan_out[0]``     as shifted in
1      915    clk    ``scan_in[1]``     ``scan_out[1]``     inverted
2      914    clk    ``scan_in[2]``     ``scan_out[2]``     as shifted in
3      915    clk    ``scan_in[3]``     ``scan_out[3]``     inverted
4      915    clk    ``scan_in[4]``     ``scan_out[4]``     inverted
5      914    clk    ``scan_in[5]``     ``scan_out[5]``     as shifted in
6      915    clk    ``scan_in[6]``     ``scan_out[6]``     inverted
7      915    clk    ``scan_in[7]``     ``scan_out[7]``     inverted
8      75     pclk   ``scan_in[8]``     ``scan_out[8]``     inverted
=====  =====  =====  =================  ==================  =================

Each flop passes its data on from its inverted output, so a chain with an odd number
of inversions delivers the complement of what was shifted in. A full load of chains
0 to 7 takes 915 shift cycles (9.15 us at 100 MHz).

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
two models out of corner order), and on the views of release 1.6 all eight did.
``make compare-views`` times a few port arcs of each model against the routed block
at the same corner. The next table gives some of them at SS in ps, on the views
written from the layout of run r38. The setup and hold figures agree within 0.2 ps,
and the block's output delays differ from the model's by the 5% derate only.

============  ==============  =====  =====  ====================
Port          Arc             Model  Block  Block without derate
============  ==============  =====  =====  ====================
smp_data[0]   setup, hold     -14.1  -14.1  -26.8
                              73.7   73.7   60.6
paddr[2]      setup, hold     295.3  295.1  277.4
                              -11.4  -11.4  -17.9
dec_valid     latest output   286.5  300.7  286.4
tdec_data[0]  latest output   294.4  308.8  294.1
scan_out[0]   latest output   322.9  338.7  322.5
              (mode shift)
============  ==============  =====  =====  ====================

The abstract of release 1.6 has the pins of release 1.5, shape by shape (section
2.2). The timing models and parasitics were written from the new layout, so the
level above must take those of release 1.6.

9 Known limitations
===================

The following points are open or rest on estimates. They are the block's open items
as they bear on the chip, and the open items document gives each in full, with its
evidence, in sections 1 to 5.

- The survivor count is 8, read from the ID register. A literal reading of the plan's
  sizing rule would give 9, which the select network would also allow. The survivor
  count document, section 5, gives both readings.
- The static drop of section 3.2 and the power of section 3.3 rest on the SRAMs'
  typical-only power views and are estimates. The power comes from the workload of
  seed 1, and seed 2 gives 62.12 mW in the same window (run r38). Both are
  simulated without cell delays, so glitch power is left out. Hold at the
  SRAM data inputs rests on their typical-only timing views, so the flow repairs
  those inputs against 10 ps more hold uncertainty than the constraints hold.
- The DRC check runs on 52 of the die's 260 windows a run. On the release 1.6
  layout the deck at the default draw passed with no violation outside the rules
  that stock blocks break too (run r38). Over seeds 1 to 40 the draws reach 201
  windows on the release 1.6 layout, counted from their clips with no deck run, and
  59 windows were never drawn, against 56 on release 1.5 (runs r40 and r32). Of
  these, 54 were never drawn on release 1.5 either. They lie over the macros, along
  the east column and at a few edges. ``runs/r40_drc_windows.txt`` lists them. ASAP7
  has no LVS deck, so LVS traced the metal to the cells' pins and extracted no
  device.
- A few faults of the RTL change nothing at the ports, by reasoning and not by proof
  (run r09), so the bench cannot catch them: enables of the reorder and history
  macros that read or write where nothing uses the data, the reset values of a merge
  flag and of the history row valid, a removed duplicate's saturated metric, and a
  level compare for a level that never occurs. With the SRAM clock gates, a macro
  enable stuck high also holds that macro's gate open in cycles without an access,
  which costs power only. The four mutants that survived sign-off in the release
  run r41 (the gate enable of a hi macro, a reorder write enable and a history bank
  enable stuck high, and a merge flag's clear) change nothing at the ports by the
  same reasoning, as in release 1.5. Run r38's draw also left the clk side's
  configuration acknowledge with its reset term stuck at 1, which the bench has
  caught since it expects the second outcome alone where a held write's edge
  ``k`` equals ``c`` (interface specification, section 7.2).
- The project's bank enable check holds each of the ten SRAM clock gates to the
  schedule in every cycle, through and after each reset, and fails on a gate whose
  enable is held high, which the bench cannot see. It passed in all 12 bench runs
  of run r38.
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

11 Register changes of releases 1.4 and 1.6
===========================================

Release 1.4 changed the reset value of CTRL, and release 1.6 changes what a CTRL or
RESTART write does at the clk edge at which it reaches the core, and when a write
held across an APB reset takes effect. The latencies, the schedule, the pins and the
outline are unchanged. The next table gives the changes, which the interface
specification, sections 3.2, 6 and 7.2, specifies in full.

===================  =================  =================  ==========================
Item                 Release 1.3        Releases 1.4, 1.5  Release 1.6
===================  =================  =================  ==========================
ID                   0xDF5E0803         0xDF5E0804         0xDF5E0805 (rev. 5)
                     (rev. 3)           (rev. 4)
CTRL reset value     0x000000FF, every  0x00000000, every  0x00000000
                     port enabled       port disabled
Port's sample at     processed from     as release 1.3     processed from the start
edge ``k`` of an     the held                              state
enable or restart    survivors
CTRL or RESTART      completes at       as release 1.3     takes effect once, from
write held across    ``f+4`` or                            ``k`` before the reset or
an APB reset         ``f+8``, can                          from a handshake launched
                     reach clk twice                       at ``f+4``
===================  =================  =================  ==========================

11.1 Bring-up
-------------

After power-up the block drives no valid decision until software enables a port.
Software brings the ports up as follows.

1. It holds ``rst_n`` and ``presetn`` low for at least 30 ns, with both clocks
   running, and releases them.
2. It reads ID and checks for 0xDF5E0805. The first transfer completes at the
   earliest four pclk edges after ``presetn`` is high.
3. The equalizer sends samples on every slot from the release of ``rst_n`` on, so
   that the block aligns and starts its schedule. Slots of disabled ports are idle,
   and their decisions stay invalid.
4. Once the equalizer of port ``s`` has converged, software writes CTRL with bit
   ``s`` set, keeping the bits of ports already enabled. ``pready`` stays low until
   the clk domain has taken the value, at most 12 pclk cycles. The port takes the
   start state at its first processed sample from the clk edge at which the value
   arrives, and its first final decision follows 896 cycles after that sample.
5. It clears STATUS by a write of 0xFF before it relies on tag errors, because
   events raised while the ports were disabled are still recorded.

The equalizer may keep every slot valid throughout, because a port enabled or
restarted at the clk edge of one of its own samples processes that sample from the
start state (interface specification, section 3.2). After an APB reset alone the
ports are disabled again from the clk edge given in the interface specification,
section 7.2, while the schedule runs on. Software then repeats steps 2, 4 and 5. A
CTRL or RESTART write that the APB master holds across the reset takes effect once,
and CTRL reads zero after it where its value reached the core before the reset, so
software reads CTRL back before step 4. After a core reset alone the ports keep
their enables and take the start state when the schedule restarts.
