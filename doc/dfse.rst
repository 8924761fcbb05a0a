======================================
Valparaiso-DFSE detector specification
======================================

1 Design
========

Valparaiso-DFSE (top module ``dfse``) is the M-algorithm decision-feedback sequence
detector of an octal long-reach 1000BASE-T PHY. One detector serves all eight ports.
It takes equalized samples from the equalizer on its west side, one port per clock
cycle, and delivers final 4D decisions to the PCS on its east side. The newest
decision of the best survivor returns west as a tentative decision for the
equalizer's tail canceller. A 32-bit APB3 port on the south side carries mode and
status.

The block is closed flat in ASAP7 at 1.0 GHz. It holds about 48,000 placed cells
(an estimate) and ten SRAM macros: eight ``fakeram_256x64`` history macros in four
bank pairs and two ``fakeram7_256x32`` reorder macros.

Throughput is one 4D symbol per cycle, which is 125 Mbaud on each of the eight ports.
Every final decision leaves the block exactly 896 cycles after its sample was
captured, on every port. The tentative decision leaves 10 cycles after capture.

Survivors are kept by best-M selection on accumulated metrics, with M fixed by the
parameter ``M`` (8). The threshold rules of the trellis-structured QRM-MLD paper
(Choi, Heo and Ko, section IV) are not used, because they vary the survivor count.

The ports, registers and every event at them are specified in the interface
specification. The mapping of history and reorder storage to macro instances is in
the bank map.

2 Function
==========

All arithmetic below is on integers and is bit-exact. The reference model and the RTL
implement it identically.

2.1 Samples, coefficients and decisions
---------------------------------------

A sample holds one 8-bit two's complement value ``z[p]`` for each pair ``p`` (A to
D, numbered 0 to 3). One PAM5 level step is 32 sample LSBs, so the ideal sample of
level ``a`` (-2 to +2) is ``32 a`` and the byte leaves two level steps of headroom
on either side. The equalizer leaves three post-cursors. Each port has three taps
``c1`` to ``c3`` for each pair, 8-bit two's complement integers in sample LSBs. Tap
``ck`` is the sample that the decision ``k`` symbols back adds for a level of +1, so
a post-cursor of a quarter of the level step is the tap value 8. The filter of
section 2.4 subtracts each tap times its decision from the sample.

A 4D decision holds one level per pair as 3-bit two's complement, pair A in bits 2:0
and pair D in bits 11:9. The code 3'b100 (-4) never stands for a level. It marks the
history entries of a slot that held no processed sample.

2.2 Trellis code
----------------

The code is the 8-state 4D trellis code of 1000BASE-T. Each 1D level belongs to
subset A (-2, 0, +2) or subset B (-1, +1). Each 4D subset ``Dk`` is the union of two
patterns of 1D subsets, one pattern and its complement, as the following table gives
for pairs A, B, C and D in that order.

=======  =========  ==========
Subset   Pattern    Complement
=======  =========  ==========
D0       A A A A    B B B B
D1       A A A B    B B B A
D2       A A B B    B B A A
D3       A A B A    B B A B
D4       A B B A    B A A B
D5       A B B B    B A A A
D6       A B A B    B A B A
D7       A B A A    B A B B
=======  =========  ==========

Each trellis state has four branches ``b`` (0 to 3). Branch ``b`` of state ``s``
carries the subset that the next table gives, and leads to state
``4 (s mod 2) + b``.

=====  ==========  ==========  ==========  ==========
State  Branch 0    Branch 1    Branch 2    Branch 3
=====  ==========  ==========  ==========  ==========
0      D0          D2          D4          D6
1      D1          D3          D5          D7
2      D2          D0          D6          D4
3      D3          D1          D7          D5
4      D4          D6          D0          D2
5      D5          D7          D1          D3
6      D6          D4          D2          D0
7      D7          D5          D3          D1
=====  ==========  ==========  ==========  ==========

2.3 Survivors
-------------

Each port keeps ``M`` survivors, numbered 0 to M-1 in order of rising metric.
Survivor ``i`` holds a trellis state ``s_i`` (3 bits), a path metric ``m_i`` (11
bits, unsigned) and its three newest decisions ``h1_i``, ``h2_i`` and ``h3_i`` (the
newest first, 12 bits each). Survivor 0 has metric 0 after every processed sample.

2.4 Path extension
------------------

For a processed sample ``z`` with taps ``c1`` to ``c3``, survivor ``i`` and pair
``p`` compute the feedback-corrected sample

    y = z[p] - (c1[p] h1_i[p] + c2[p] h2_i[p] + c3[p] h3_i[p])

which lies in -896 to 895. The slicer gives the nearest level of each subset. Level
``aA`` is -2 for y < -32, 0 for -32 <= y < 32 and +2 for y >= 32. Level ``aB`` is -1
for y < 0 and +1 for y >= 0. For each subset X the error ``eX = y - 32 aX`` is
clipped to -63 to +63, and the squared error is ``qX = (eX * eX) >> 4`` (0 to 248).

For branch ``b`` of survivor ``i``, with subset ``Dk`` of state ``s_i``, the pattern
sum ``S1`` adds the four pairs' squared errors in the subsets of the pattern, and
``S2`` those of the complement. The branch metric is ``S1`` if S1 <= S2, and the
branch decision takes each pair's level from the pattern. Otherwise the branch metric
is ``S2`` and the levels come from the complement.

Candidate ``c = 4 i + b`` has the metric ``min(m_i + branch metric, 2047)``, the
branch decision, the parent ``i`` and the next state of branch ``b`` from ``s_i``.

2.5 Duplicate survivors
-----------------------

Two survivors are duplicates when they hold the same state and the same ``h1``,
``h2`` and ``h3``. Every later sample extends them alike, so the one behind can never
overtake the other and only takes up a place. At a processed sample, every survivor
``i`` that has a duplicate ``j < i`` among the survivors that the sample extends is
removed: its four candidates take the metric 2047. Survivor 0 is never removed.

Without this rule a run of noisy symbols can fill every place with copies of one
path that differ only in older decisions. A single noise burst then drops the correct
branch from every copy at once, although later symbols would have exposed the error.

A removed survivor's candidates can still be kept where fewer than ``M`` candidates
lie below 2047. Each of them then duplicates the candidate of the same branch of the
survivor ``j``, which is kept ahead of it, so it is removed again at the port's next
processed sample and no decision is ever traced through it.

2.6 Survivor selection
----------------------

The ``M`` candidates of lowest metric are kept, in order of rising metric. Of two
candidates with equal metric the one with the lower index ``c`` comes first. Because
indices are unique this order is total, and the selection does not depend on how the
network is built. New survivor ``j`` is the ``j``-th candidate of that order. It takes

- state: the candidate's next state,
- metric: the candidate's metric less the metric of new survivor 0,
- ``h1``: the candidate's branch decision, ``h2``: the parent's ``h1``, ``h3``: the
  parent's ``h2``.

The tentative decision of the sample is the branch decision of new survivor 0.

2.7 Start state, idle slots and restart
---------------------------------------

In the start state survivor ``i`` has state ``i mod 8``, metric 0 for i < 8 and 2047
for i >= 8, and all decisions zero. Survivors 8 and above therefore lose every
comparison of the first sample and cannot become twins of survivors 0 to 7.

A port takes the start state at its first processed sample after the core reset,
after it is enabled and after a restart request. An enable or a restart counts from
the clk edge at which the core's copy of the configuration takes it, so the port's
sample captured at that edge is the first one after it (interface specification,
section 3.2). That sample is extended from the start state instead of the held
survivors. The start state has no decisions, so the
post-cursors of the symbols sent before it are not cancelled in the first three
samples, and their decisions can be wrong even without noise where the taps are
large.

A slot without a processed sample (no valid sample, a tag error, or a disabled port)
holds its port's survivors unchanged.

2.8 History and traceback
-------------------------

Every slot of the running schedule writes one history row of its port. Entry ``j`` of
the row holds new survivor ``j``'s parent and branch decision. A slot without a
processed sample writes parent ``j`` and decision code 3'b100 on every pair for every
entry ``j``. A sample extended from the start state writes parent 0 in every entry,
because the start state has no relation to the survivors held before it. At M = 8
the row has 8 x (12 + 3) = 120 bits.

Rows are grouped in blocks of 32 symbols of each port. Block ``k`` of port ``s`` holds
positions ``p`` = 0 to 31, where position ``p`` is the slot captured at cycle
``S + 256 k + 8 p + s`` and ``S`` is the start of the schedule. The decisions of block
``k`` are found in two passes:

- merge: from survivor 0 at position 31 of block ``k+1``, follow the parents down to
  position 0 of block ``k+1``. The last parent read is survivor ``r`` at position 31
  of block ``k``.
- decode: from survivor ``r`` at position 31 of block ``k``, read each entry's
  decision and follow its parent, down to position 0.

At a sample extended from the start state the traceback passes to survivor 0 of the
row before. The decisions before a restart, or before a port was disabled and enabled
again, therefore come from the best survivor of the port's last processed sample,
because the idle rows between carry survivor 0 back unchanged.

The final decision of a slot is the decision that the decode pass reads at its
position. It is valid unless it holds the code 3'b100. The traceback depth is
therefore 32 to 63 symbols.

3 Pipeline
==========

The recursion of one port closes in exactly eight register stages, so the eight
ports fill the pipeline and each stage holds one port. The path state of a port lives
in the pipeline registers alone. A sample captured at edge ``t`` is registered by the
ingress at ``t+1``, leaves stage ``k`` at ``t+1+k`` and reaches the history row and
the tentative decision at ``t+9``. The same port's next sample, captured at ``t+8``,
enters stage 1 as the survivors arrive.

A stage gets about 800 ps of logic and wire at SS. That is 1000 ps less 30 ps setup
uncertainty, about 90 ps clock to output, 25 ps scan flop setup and the 5% derate.
One compare-exchange level on an 11-bit metric with its 5-bit index costs about 250 ps
in LVT, so a stage holds at most three levels. Best 8 of 32 needs 14 levels, which
fixes the cut in the next table.

======  ==============================================================================
Stage   Work
======  ==============================================================================
1       feedback filter for each survivor and pair, A and B slicing, errors, duplicates
2       squared errors, 4D pattern sums
3       path metric added to both sums, branch metric as the lesser, compare level 1
4       compare levels 2 to 4
5       compare levels 5 to 7
6       compare levels 8 to 10
7       compare levels 11 to 13
8       compare level 14, gather of the parent state, next trellis state,
        subtraction of survivor 0's metric, history row
======  ==============================================================================

The first six levels sort four groups of eight candidates, and each of the two
merge rounds that follow (32 to 16, 16 to 8) takes four levels.

The metric is 11 bits and saturates at 2047, which is the least width that is safe.
After each processed sample survivor 0 has metric 0 and its four candidates lie
within 4 x 248 = 992 of it, so survivors 1 to 3 never exceed 992. Unless survivor 1
or 2 is removed as a duplicate, the twelve candidates of survivors 0 to 2 lie at or
below 1984 before normalization, so for M up to 12 no candidate that is not removed
saturates and is kept. Otherwise saturation reaches only a path that trails the new
survivor 0 by at least 1,055 (more than 16 squared level steps), and the candidate
index orders it among the removed candidates. Saturation also sets the start metric of survivors 8
and above. At 10 bits a kept candidate could saturate in the worst case.

Duplicates are found in stage 1, beside the feedback filter, from the survivors'
states and decisions as they arrive. A removed survivor's metric is set to 2047 in
the stage 1 register, so its candidates saturate in stage 3 without new logic there.

4 History schedule
==================

Each bank pair holds 32 symbols of every port, at row ``32 s + p``. Both macros take
one address. The lo macro holds every entry's parent and the decisions of entries 0
to 2, and the hi macro the decisions of entries 3 to 7, so that a merge read, which
follows parents alone, clocks the lo macro only (section 8.3). Period ``j`` is the 256 cycles in which block ``j`` is written. In period
``j`` the banks take the roles that the next table gives.

=============  ===============================================================
Bank           Role in period j
=============  ===============================================================
j mod 4        written, one row a cycle
(j-1) mod 4    merge reads, port by port, 32 rows each, from position 31 down
(j-2) mod 4    decode reads from cycle Dd, emitting decisions from position 31 down
(j-3) mod 4    decode reads until cycle Dd, finishing the previous burst
=============  ===============================================================

Each traceback step reads one row and selects the parent of the current survivor in
the same cycle. The pointer select sits beside each bank pair, so that only the
selected entry travels to the engines.

The reorder buffer holds two decisions with their valid bits a row, positions
``2q`` and ``2q + 1`` of port ``s`` at row ``16 s + q``. Macro 0 takes even blocks and
macro 1 odd blocks. With single-port macros the only
schedule is back to back, in which a macro is written for 256 cycles and then read
for 256. The delays therefore satisfy

    W + Dd + r + a + b = 128

where ``W`` is capture to history write, ``r`` the traceback read, ``a`` decode to
reorder write and ``b`` reorder read to output. The implementation takes the
values that the next table gives.

=====  ======  ==========================================================================
Delay  Cycles  Path
=====  ======  ==========================================================================
W      11      capture to the history write (row at t+9, row register t+10, write t+11)
Dd     112     start of the decode reads, from the period's first history write
r      1       traceback read to the selected entry in the bank's entry register
a      3       entry register to the reorder write (order register, macro pin register)
b      1       reorder read to the dec_* output register
=====  ======  ==========================================================================

The next table gives block ``k``'s
schedule relative to the capture of its first sample, for port ``s`` and position
``p``.

===============================  ======================================
Event                            Cycle
===============================  ======================================
capture                          8p + s
history write                    8p + s + W
merge read of block k            256 + W + 32s + 31 - p
decode read of block k           512 + W + Dd + 32s + 31 - p
reorder macro k mod 2 written    640 - b to 895 - b
reorder macro k mod 2 read       896 - b to 1151 - b
final decision at the ports      8p + s + 896
===============================  ======================================

The worst entry (s = 7, p = 0) is written 8 cycles before it is read. Outputs stay
invalid for the first 896 cycles of the schedule, because no block was written before
it started.

5 Clocks, resets and modes
==========================

The core clock ``clk`` runs at 1.0 GHz and the APB clock ``pclk`` at 100 MHz. The two
are asynchronous. Mode ``func`` holds ``scan_en`` low, and mode ``shift`` holds it
high with both clocks at 10 ns.

Each domain has its own reset, ``rst_n`` for the core and ``presetn`` for the APB
side, each behind a synchronizer with asynchronous assertion and synchronous release.
A second synchronizer takes ``presetn`` into the clk domain and resets the core's copy
of the configuration, so that both copies always agree. All other registers use a
synchronous reset or none, because no ASAP7 scan flop has an asynchronous reset.

Each synchronizer is followed by two plain flops of its own clock, and the
synchronous resets and clock gate enables are driven from the second of them. A
reset that falls close to a clock edge would otherwise change the D inputs of the
synchronous-reset flops inside their setup window, and some of them would clear a
cycle late or go metastable while the core uses them. Both edges of every reset
therefore reach the logic at a clock edge. The interface specification gives the
edges at which each reset takes effect and ends.

Configuration crosses from pclk to clk through a request and acknowledge handshake on
every write to CTRL or RESTART. Status events cross from clk to pclk through a second
handshake, and the sticky bits live in the pclk domain.

6 Floorplan
===========

The outline is a rectangle of 1.6:1, long side east-west, sized at 50% utilization of
cells and macros in the core, and it was fixed at RTL freeze. Data flows west to
east.

The next table derives the outline from the synthesized netlist at M = 8 (41,403
standard cells) and the macros' LEF outlines (eight of 16.72 x 42.0 um and two of
8.36 x 42.0 um).

=================================================  ==============
Quantity                                           Value
=================================================  ==============
Standard cell area                                 5,559 um2
Macro area                                         6,320 um2
Core area at 50% utilization                       23,758 um2
Core at 1.6:1                                      194.9 x 121.9 um
Core on the site and row grid                      194.886 x 121.500 um
Core area                                          23,679 um2
Core origin in the die                             (2.052, 2.160) um
Die                                                198.969 x 125.856 um
Die area                                           25,041 um2
=================================================  ==============

The core's height is 450 rows of 0.27 um, and its width a whole number of 0.054 um
sites. The west region holds the
ingress, the coefficient file and the path extension, the center holds the select
network and the path state, and the east region holds the macro rows with the
traceback, reorder and output logic between them.

The macro rows sit flush with the north and south core edges. The next table gives
their order.

=====  =========================================================
Row    West to east
=====  =========================================================
North  bank 0 pair, bank 1 pair, reorder macro 0
South  bank 2 pair, bank 3 pair, reorder macro 1
=====  =========================================================

The fakeram pins all lie on M4 along the macro's west edge, and M4 runs horizontally,
so macros are never turned by 90 degrees. The two macros of a bank face each other
across a shared channel of at least 10 um that holds the bank's registers and pointer
select. Control pins face the middle band.

6.1 Pin plan
------------

Every signal pin has a fixed place, which the pin script computes from the plan
below. West and east pins are on M4 and south pins on M5, each centred on a track
of its layer, 0.024 um wide and 0.084 um deep from the die edge. Each bus is
contiguous, with index 0 at its first pin and the index rising with the coordinate
(northward on the west and east edges, eastward on the south edge). The pitch is
one for each edge: 0.384 um (eight M4 tracks) on the west and east edges and
0.144 um (three M5 tracks) on the south edge. Groups of one interface are two
pitches apart, and the west interfaces six.

The groups follow the data flow of the layout. The next table gives the centroid
of the logic behind each interface on the release 1.0 layout (run r08, from
``make port-distances``), that is the loads of its input registers or the drivers of
its output registers.

=======================  ==============  ======================================
Interface                Centroid (um)   Place in the plan
=======================  ==============  ======================================
Tentative decisions      (119.6, 64.8)   west edge, 46.0 to 52.6 um
Coefficients             (176.7, 66.2)   west edge, 54.9 to 70.2 um
Samples                  (97.9, 68.2)    west edge, 72.5 to 86.7 um
Decisions                (186.1, 57.1)   east edge, 53.8 to 60.3 um
APB read data            (71.6, 4.2)     south edge, 51.5 to 56.0 um
APB write data           (98.5, 7.2)     south edge, 62.3 to 66.8 um
APB controls             (74 to 89, 4)   south edge, 68.1 to 68.7 um
=======================  ==============  ======================================

The three west interfaces stand side by side around the middle of the west edge,
from south to north in the order of their centroids. The centroids' y coordinates
lie within 3.4 um of each other, so the order among them carries little weight. The decisions
are centred on their output registers, in the east edge's band between the macro
rows. The clk pin keeps its window from 71.65 to 75.65 um alone, and every other
south pin lies between 4.0 and 69.65 um, west of it. The APB pins take the east
end of that span, next to the register block: the controls, which fit the short
gap next to the clk window, then write data, whose logic lies furthest east, the
address and the read data. The resets and pclk lie between the address and read
data, and the scan pins west of the read data. The
chains are stitched by location in eight strips across the die, so their ends
spread over the whole width, and the scan pins take the free span nearest them.

M5 straps meet the south core edge in VDD and VSS pairs that cover x = 2.292 to
2.604 um and every 5.4 um after. Every south pin keeps the M5 spacing of 0.072 um
to a pair, in the 4.92 um between two pairs, so that it leaves the die edge on its
own track. A 32-bit bus at the south pitch spans 4.464 um and fits one such gap.
M4 carries no strap, but the supply vias of the M5 straps land on M4 at each rail,
2.3 um into the core, and about a third of the west pins lie on a track that meets
such a landing. The router leaves those pins with a jog inside the 2.2 um between
the die edge and the first landing. The east pins lie inside the band between the
halos of the two macro rows.

The port registers of the samples, coefficients, tentative decisions, decisions and
APB read data are held next to their pins by placement fences, one for each of
these interfaces (column Fence). A port register is a flop that meets its port
through at most one gate besides buffers. A fence spans its interface's pins and
0.8 um beyond them along the edge, and runs from 1 um to 6 um into the core. The
1 um lane along the core edge stays free for the port buffers, which join no fence.
The APB address, write data and controls get no fence: most of them meet no
register within one gate, and all have 4 ns of budget. The fences stand from the first global placement
on, so that the scan chains are stitched with the port registers in their places.
The next table gives the plan, in order along each edge.

.. include:: pin_plan.rst

7 Power, clock and test
=======================

M1 and M2 carry the follow-pins and M5 and M6 the standard straps. M7 straps run
every 10.8 um per rail. M8 straps, 1.92 um wide, run every 8.1 um per rail and join
M5 and M6 at every crossing through M7, because most of the lateral current between
the M9 straps flows in M8. M9 straps run
at the chip's bump pitch, each rail every 50 um with the rails staggered by 25 um,
and are fed over the area of each 16 um bump. Signals route on M2 to M7. Each
256x64 macro draws 1.5 mW and each 256x32 macro 1.0 mW, and the static drop is at
most 3% per rail.

The clock tree root is the south-edge ``clk`` pin. Each SRAM is clocked through a
clock gate of its own with a tree buffer behind it (section 8.3). LVT is the main
flavour, and SLVT is at most 32% of cells.

Flops are swapped to scan flops after the floorplan and stitched by location after
the first global placement. Chains 0 to 7 cover clk and chain 8 covers pclk. No chain
ends on a synchronizer's first stage or on a flop fed by a reset synchronizer. The
reset synchronizers' own flops have an asynchronous clear and stay out of the chains,
and the two plain flops after each of them are on the chains. Clock gates take
``scan_en`` at their test input.

8 Power
=======

8.1 Breakdown
-------------

Power is judged at TT with extracted parasitics on the testbench's sustained
workload, as the sign-off command measures it, in one schedule period of steady
state (section 8.5). Release 1.4 draws 66.93 mW there (run r28). The next table
gives it by group, as ``make power-breakdown`` sorts the sign-off command's
instance table. The macro figures rest on typical-only views, so every figure is
an estimate.

=======================================  =======  =======  =====
Group                                    Cells    mW       Share
=======================================  =======  =======  =====
History macros                           8        17.23    25.7%
Reorder macros                           2        5.66     8.5%
Fixed power per macro                             14.00    20.9%
Register clock pins (estimate)           7,264    8.21     12.3%
Register data (estimate)                          5.30     7.9%
Combinational logic                      34,062   10.96    16.4%
Clock-tree buffers                       215      2.94     4.4%
Clock gates                              12       0.01     0.0%
Hold buffers at SRAM inputs              691      0.75     1.1%
Other hold buffers                       1,576    0.35     0.5%
Repair buffers                           1,789    1.43     2.1%
Port buffers                             181      0.09     0.1%
Scan enable, spares, tie, fill and tap   69,004   0.00     0.0%
Total (power_mw)                         114,804  66.93    100%
=======================================  =======  =======  =====

Each macro's clock pin draws 1.345 pJ on each clock transition in its timing model,
which is 2.69 mW at 1.0 GHz whether the macro is accessed or not, and the sign-off
command adds the specification's 1.5 mW for each 256x64 macro and 1.0 mW for each
256x32 macro. In the window each history macro is clocked at the 768 edges at which
its pair is accessed and draws 2.15 mW, and each reorder macro at all 1,024 edges
and draws 2.83 mW. The clock pins take 21.52 mW of the macros' 22.89 mW.

The next table gives the standard-cell power by unit in mW. Combinational cells go
to the unit of the nearest register, macro or clock gate that they feed. A quiet
register is clocked in the window but never changes its state.

===========  =========  ======  =====  ============  ===========  ======  ======
Unit         Registers  Clock   Data   Quiet (mW)    Comb. cells  Comb.   Total
                        pins
===========  =========  ======  =====  ============  ===========  ======  ======
u_extend     1,880      2.402   1.737  153 (0.196)   14,122       5.638   9.776
u_path       2,285      2.920   2.190  56 (0.072)    4,970        1.378   6.488
u_select     1,551      1.982   0.886  468 (0.600)   11,352       3.214   6.082
u_history    280        0.358   0.162  41 (0.053)    902          0.398   0.917
u_ingress    216        0.276   0.222  32 (0.041)    589          0.180   0.678
u_reorder    70         0.089   0.047  8 (0.010)     137          0.048   0.185
u_coef       806        0.049   0.047  1 (0.001)     1,569        0.079   0.175
u_traceback  53         0.068   0.010  29 (0.037)    112          0.023   0.101
Others       123        0.069   0.000  123 (0.069)   309          0.004   0.073
===========  =========  ======  =====  ============  ===========  ======  ======

Leakage is 1.37 mW, of which the macros hold 1.29 mW, the SLVT cells 0.04 mW and the
LVT cells 0.05 mW. No RVT cell is used. The 691 hold buffers at the SRAM inputs draw
0.75 mW because they switch with the rows written.

8.2 Measures
------------

In steady state the ten macros take 22.89 mW from their clock pins and inputs
(release 1.4, run r26), the largest share that the design can change. Each macro
clock edge costs the same energy whether it reads, writes or only passes with the
chip enable low, so a macro's power follows the edges that reach it, not its
accesses. Two groups of macros take edges that do no work:

- a history pair's hi macro in merge reads, because the merge pass follows parents
  alone but entries 4 to 7 sat in the hi macro, and
- each reorder macro at every edge, because a row held one decision in 13 of its 32
  bits.

The registers, by contrast, load in nearly every cycle. Every pipeline stage of the
recursion loads every cycle, the coefficient file is already gated per port, and the
registers with an enable outside it (about 190) draw 0.2 mW.

The next table gives the measures of release 1.5 in the order in which they are
tried, each with its expected saving in steady state and its cost. A clock
transition costs 1.345 pJ at a macro's clock pin, so an always-clocked macro draws
2.69 mW at 1.0 GHz.

.. list-table::
   :header-rows: 1
   :widths: 5 37 12 46

   * - Step
     - Measure
     - Saving, mW
     - Cost
   * - 1
     - history lo macro alone in merge reads: every parent in the lo macro, a
       clock gate and chip enable for each macro, the hi macro clocked only in
       writes and decode reads (section 8.3)
     - 2.69 less 0.05
     - 4 clock gates, 4 tree buffers and 4 enable registers; no setup cost, since
       the merge select takes 3-bit parents from one macro
   * - 1
     - reorder buffer with two decisions a row, each macro clocked only in the
       128 writes and 128 reads of its 256-cycle window (section 8.3)
     - 2.69 less 0.3
     - 117 holding registers, 2 clock gates and their buffers, about 400 cells
       (+0.9%); a 2-to-1 select ahead of the ``dec_data`` register, on a path
       with about 500 ps of slack at SS
   * - 2
     - cells downsized and moved to a higher threshold on paths with slack, after
       global route
     - 0.1 to 0.5
     - setup slack at SS, never spent below 0
   * - 3
     - fewer hold buffers at the SRAM inputs, through the macros' clock arrival
       and placement rather than less hold margin
     - up to 0.7
     - clock skew, held to its limit

Both macro measures come from one breakdown and go into one run, judged after the
clock tree by the steady-state power check. Together they are expected to take
release 1.4's 66.94 mW to about 62.0 mW, so steps 2 and 3 are tried only if that
run misses the goal.

Clock gates on the register groups that load less than every cycle (history bank
registers, traceback and reorder control) would save under 0.2 mW against a gate,
its enable logic and its tree branch each, so they are not used. Leaving the hi
macro out of decode reads whose survivor lies in the lo macro would need that
survivor before the read, inside the traceback loop of section 4, and is not used.

8.3 SRAM clock gates
--------------------

Each of the ten macros has a clock gate of its own, whose enable is the registered
chip enable of that macro. The gate therefore passes exactly the clock edges at
which the macro is read or written, and the macro keeps its read data between
accesses. The test enable is ``scan_en``, so every gate is open in shift. No
register is clocked by a gated clock, so the scan chains take the new enable and
holding registers like any other. The schedule of section 4, and with it the
latency of 896 cycles, does not change. The next table gives the cycles in which
each gate is open.

==================  =====================================================
Macro               Open in the cycles that
==================  =====================================================
History lo          write the pair, or read it for merge or decode
History hi          write the pair, or read it for decode
Reorder             write a row (even positions of its write window), or
                    read a row (even positions of its read window)
==================  =====================================================

In a merge read the hi macro is not clocked, so its output holds the row of its
last access. The pointer select still takes the entry of the current survivor, but
only its parent bits, which come from the lo macro, leave the bank as
``merge_parent``. The decision bits of that entry are never used, and are unknown
after power-up until the hi macro is first read.

In the reorder buffer the write data register loads only in the cycles that write a
row, so that the macros' data pins change no more often than their clocks. The odd
half of a row read at an even position waits in the holding register of its port
and leaves eight cycles later, at the same edge as it did from the macro in release
1.4.

The enable registers have no reset. Each is loaded every cycle from its macro's
access request, which is low while the core is in reset. After power-up with
``rst_n`` low, a gated clock is unknown up to the fifth clock edge and stays low
from the sixth on. After ``rst_n`` falls at a clock edge ``d``, a gate still passes
the accesses that were requested before, up to edge ``d+3``, and is closed from
``d+4``. The function is not affected, because no row is read after the schedule
restarts before it has been written again.

A gate whose enable stays high changes no output, only power, so the testbench
cannot see it. The bank enable check (``make check-bank-enables``) therefore runs
every bench run in the four-state simulator with assertions bound into the design.
They hold each history gate's enable in every cycle to the accesses that the
schedule of section 4 gives for the history's period and cycle counters, each
reorder gate's enable to the even positions of its windows, counted from the first
decode write after the core reset, require every enable low from edge ``d+4`` for as
long as the core is held in reset, and hold each gated clock, at the gate and at the
macro's clock pin, to its enable. The check takes the core reset from the
synchronized reset, as the core does, so that a pulse while clk is stopped counts.

A clock gate cannot drive a 25 fF macro clock pin within the 60 ps clock slew limit
with margin, so the tree builder puts a buffer of its own behind each gate. The
flow takes each gate's clock from a point of the tree ``SRAM_CLOCK_LEAD`` buffers
above the register leaves.

In steady state each pair's lo macro idles for 256 of every 1,024 cycles and its hi
macro for 512, and each reorder macro for half its cycles. On the testbench's
workload nothing is read before the schedule's third period, so the macros idle
for longer and the saving on the whole workload is larger.

8.4 Results
-----------

The measures of release 1.5 were judged on the routed layout (run r29) by the
steady-state power check. The next table gives the outcome against release 1.4's
66.93 mW in steady state (run r28). Power rests on the typical-only SRAM views and is
an estimate.

=========================================  ===========  ===========  ==========
Measure                                    Expected mW  Measured mW  Outcome
=========================================  ===========  ===========  ==========
History lo macro alone in merge reads      2.64         2.70         kept
Reorder buffer with two decisions a row    2.39         2.68         kept
Cells downsized on paths with slack        0.1 to 0.5                not tried
Fewer hold buffers at the SRAM inputs      up to 0.7                 not tried
=========================================  ===========  ===========  ==========

The layout of run r29 drew 62.03 mW in steady state and 57.48 mW over the whole
workload, so the last two steps were not needed. The measured savings are the
macros' own. The new enable and holding registers, the six new gates and the reorder
logic cost about 0.2 mW, and a new placement and tree moved the rest of the standard
cells by about 0.3 mW. Release 1.5, whose reorder addresses lost a constant bit after
run r29, draws 61.91 mW in steady state and 57.36 mW over the whole workload (run
r30).

Release 1.3's measures were judged one after the other at the routed layout (run
r19), against release 1.2's 72.37 mW on the workload (run r18), as the next table
gives.

=====================================  ===========  ==========  =====================
Measure                                Expected mW  Measured    Outcome
=====================================  ===========  ==========  =====================
History bank clock gates               5.4          8.2         kept
SRAM clocks one buffer higher          0.5 to 1.0   none        taken out
SRAM clocks two buffers higher         0.5 to 1.0   0.15        taken out, skew 73 ps
Power recovery on the global routes    0.5 to 1.5   0.12        kept
Smaller clock tree                     0.3 to 0.6               not tried
=====================================  ===========  ==========  =====================

8.5 Steady state
----------------

The testbench's workload brings the ports up as software does after power-up
(integration notes, section 11.1), so the last port is enabled at clk edge
558, final decisions leave at every edge from 1,454 ns, and the run ends at 3,475
ns. Before that the schedule is in the start-up of section 4, in which the bank
pairs come into use one after the other and the reorder buffer is not yet read, so
the macros idle for longer than in service. Power in service is therefore judged in
a window of steady state: one schedule period of 1,024 cycles at the end of the run,
from 2,400 to 3,424 ns. Edge n falls at n - 0.5 ns.

The power goal of 65.0 mW holds in that window (``signoff/dfse.toml``), as a chip's
power budget takes it, and over the whole workload as well
(``signoff/dfse_workload.toml``). ``make signoff`` runs both, and the window check
fails unless the final decisions are valid at every edge of the window and the run
covers it in full. ``make power-steady`` runs the power check in the window alone.

The next table gives releases 1.3 to 1.5 on the whole workload and in steady state
in mW at TT. Release 1.3's steady state was judged in two periods of its own bench's
workload (1,200 to 3,248 ns, run r23), and release 1.4's and 1.5's in the window
above (runs r25, r28 and r30). Power rests on the typical-only SRAM views and is an
estimate.

==================================  ========  ======  ========  ======  ========  ======
Kind                                1.3                 1.4                 1.5
----------------------------------  ----------------  ----------------  ----------------
\                                   workload  steady  workload  steady  workload  steady
==================================  ========  ======  ========  ======  ========  ======
Total                               63.89     66.91   62.60     66.94   57.36     61.91
History macros                      14.73     17.23   14.47     17.23   12.32     14.52
Reorder macros                      5.65      5.66    5.65      5.66    2.23      2.99
Fixed power per macro               14.00     14.00   14.00     14.00   14.00     14.00
Registers                           13.36     13.51   13.02     13.51   13.23     13.73
Combinational logic                 10.68     10.96   10.14     10.96   10.36     11.22
Clock-tree buffers and gates        2.95      2.95    2.96      2.95    3.01      3.00
Hold, repair and port buffers       2.52      2.61    2.36      2.62    2.21      2.45
==================================  ========  ======  ========  ======  ========  ======

In steady state the history's hi macros are clocked in half of the cycles and the
lo macros in three of four, and each reorder macro in half. Release 1.5 draws
5.02 mW less than release 1.4 there, and 3.09 mW below the goal. Release 1.6, whose new
layout keeps these measures, draws 62.15 mW in the window and 57.60 mW over the
whole workload (run r38), and 62.12 mW in the same window of the workload with seed
2 (run r39).

9 Verification
==============

A bit-exact reference model, parameterized in M, implements section 2 and serves the
testbench as its scoreboard. The self-checking testbench drives the ports as the
interface specification states and prints the figures that the next table gives.

=========================  ==========================================================
FIGURE                     Meaning
=========================  ==========================================================
symbols_per_kcycle         final decisions per 1000 cycles, steady state, all slots valid
final_latency_min          least capture to final decision over all ports and symbols
final_latency_max          greatest capture to final decision
tentative_latency_max      greatest capture to tentative decision
=========================  ==========================================================
