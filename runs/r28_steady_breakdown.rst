==========================================================
Run r28: power of release 1.4 in steady state, by group
==========================================================

Run r28 measured the power of release 1.4's ECO layout in its steady-state window
and grouped it finely enough to plan the next power measures. The ECO layout was
rebuilt from release 1.3's commit with ``make eco`` at commit ``13efef5`` and gave
the routed DEF ``27aa28b5...5e6e`` of runs r24 to r27. The power check and the
breakdown ran at commit ``c64a38e``::

    make eco NUM_CORES=4
    make power-steady STEADY_CONFIG=signoff/dfse_eco_steady.toml NUM_CORES=4
    make power-breakdown-self-test POWER_RUN=build/signoff/dfse_eco_steady

Window and figure
=================

The window is the one schedule period at the end of the patched workload, 2,400 to
3,424 ns, which holds clk edges 2,401 to 3,424. The sign-off command's power check
passed, and the window check held the run to that window::

    PASS  power        4 of 4 items passed, 408 s
            note: activity is counted from 2400 to 3424 ns of the run's 3475
    figures: power_mw=66.935
    power window: PASS, 2400 to 3424 ns, 1 schedule periods, dec_valid high throughout

Release 1.4 draws 66.935 mW at TT in steady state, the figure of run r26. A first
run at ``13efef5``, before the breakdown was extended, gave the same figure and the
same tables that both versions of the breakdown print. The SRAM figures rest on the
macros' typical-only views, so every figure of this record is an estimate.
``runs/r28_steady_breakdown.txt`` holds the excerpt of the run.

Change
======

``scripts/power_breakdown.py`` keeps its tables and checks and now also gives, from
the same run folder:

- each SRAM macro's clock edges in the window, from the toggles of its clock pin,
  against its accesses, from the probability that ``ce_in`` is high, with the power
  that the clock pin draws at its Liberty energy of 1.345 pJ per toggle.
- the register clock-pin and data estimates by unit, with the registers that are
  clocked but whose outputs never toggle in the window (quiet registers).
- the hold buffers that drive SRAM inputs, directly or through other hold buffers,
  apart from the rest.
- leakage and power by threshold voltage, from the suffix of each master's name.

The breakdown fails when the activity lacks the clk port, a macro's clock pin or
its ``ce_in``, when a line is unparsed, when ``ce_in`` is high at more edges than the
macro's clock receives, when a master names no threshold voltage, when the report
gives no window length, or when the new groups do not add up to the totals.
``make power-breakdown-self-test`` damages copies of the run with the sed scripts
``tests/cases/power_breakdown_*.sed``, and each copy failed as expected::

    power_breakdown_no_enable caught: power breakdown: FAIL, the activity file sets nothing on u_history.u_bank0.u_hi.u_mem.ce_in
    power_breakdown_slow_clock caught: power breakdown: FAIL, u_reorder.u_buf0.u_mem.ce_in is high at 100.00% of the clk edges, and u_reorder.u_buf0.u_mem.clk receives only 50.00%

The breakdown as it stood at ``13efef5`` let four of the five copies pass, and caught
only the unparsed enable.

Results
=======

The next table gives the power by group in mW at TT. The fixed power per macro is
the configuration's 1.5 mW for each 256x64 macro and 1.0 mW for each 256x32 macro,
which the sign-off command adds to the instance table.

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

Each register is counted once, on the clock-pin line. The data line holds one SLVT
register whose master has no quiet register to split it by (0.003 mW). The next
table gives each macro's clock edges and accesses in the window of 1,024 clk edges.
Clock power is the part drawn by the macro's clock pin, and the rest of each macro
is its other pins and its leakage of 0.129 mW.

==============================  ===============  =======  ========  =====  =======  =======
Macro                           Master           Clocked  Accessed  Idle   Clock    Total
                                                 edges    edges     edges  mW       mW
==============================  ===============  =======  ========  =====  =======  =======
u_history.u_bank0.u_hi.u_mem    fakeram_256x64   768      768       0      2.0175   2.1521
u_history.u_bank0.u_lo.u_mem    fakeram_256x64   768      768       0      2.0175   2.1553
u_history.u_bank1.u_hi.u_mem    fakeram_256x64   768      768       0      2.0175   2.1527
u_history.u_bank1.u_lo.u_mem    fakeram_256x64   768      768       0      2.0175   2.1538
u_history.u_bank2.u_hi.u_mem    fakeram_256x64   768      768       0      2.0175   2.1527
u_history.u_bank2.u_lo.u_mem    fakeram_256x64   768      768       0      2.0175   2.1546
u_history.u_bank3.u_hi.u_mem    fakeram_256x64   768      768       0      2.0175   2.1528
u_history.u_bank3.u_lo.u_mem    fakeram_256x64   768      768       0      2.0175   2.1538
u_reorder.u_buf0.u_mem          fakeram7_256x32  1,024    1,024     0      2.6900   2.8327
u_reorder.u_buf1.u_mem          fakeram7_256x32  1,024    1,024     0      2.6900   2.8311
Sum                                                                        21.5200  22.8917
==============================  ===============  =======  ========  =====  =======  =======

The next table gives the standard-cell power by unit in mW. Combinational cells go
to the unit of the nearest register, macro or clock gate that they feed, as in run
r18. Quiet registers are clocked in the window, but none of their outputs toggles.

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
u_cdc        60         0.051   0.000  60 (0.051)    121          0.000   0.051
u_regs       51         0.007   0.000  51 (0.007)    130          0.000   0.007
u_rst_*      12         0.011   0.000  12 (0.011)    17           0.000   0.011
Others                                               41           0.004   0.004
Sum          7,264      8.212   5.299  911 (1.079)   34,062       10.964  24.475
===========  =========  ======  =====  ============  ===========  ======  ======

Others are the logic before the output ports (37 cells) and four cells that feed no
unit. Leakage is 1.371 mW, and the next table gives it by threshold voltage. No RVT
cell is used.

==========  =======  ==========  ========
Flavour     Cells    Leakage mW  Total mW
==========  =======  ==========  ========
SLVT        8,156    0.036       2.629
LVT         106,638  0.046       27.414
SRAMs       10       1.289       22.892
==========  =======  ==========  ========

Reading
=======

The macros carry 36.89 mW, of which 21.52 mW is drawn by their clock pins, 14.00 mW
is the fixed figure per macro and 1.29 mW is leakage. No macro is clocked without
work in the window. Each history pair's gate passes exactly the 768 edges at which
its ``ce_in`` is high and stops the other 256, and both reorder macros are enabled
at every edge. Further macro savings must therefore come from fewer accesses or a
lower energy for each, for example by reading one macro of a pair in a traceback
step (specification, section 8.2), and not from more gating.

The register clock pins draw an estimated 8.21 mW at every edge, whether or not the
register's state changes. Of the 7,264 registers, 911 (1.08 mW) keep their state
through the window. Most are the kept flags of the select stages s3 to s7, 468
registers in u_select at 0.60 mW, which depend on the workload's data. The pattern
and complement sums and metrics of u_extend's first two stages add 0.20 mW. Of the
806 coefficient registers, 768 sit behind their gates, which stay closed in steady
state, so u_coef's registers draw only 0.10 mW. The APB registers, the crossing and
the reset synchronizers are quiet throughout but draw 0.07 mW together.

The clock-tree buffers draw 2.94 mW and the twelve clock gates 0.01 mW. The 691
hold buffers in front of the SRAM inputs, mostly on the write data, draw 0.75 mW
because they switch with the rows written, against 0.35 mW for the other 1,576.
Standard-cell leakage is only 0.08 mW at TT, so a change of threshold voltage would
act on timing and dynamic power rather than on leakage.

What was not checked
====================

- Only the workload's seed 1 and its one steady period were measured, and glitch
  power is left out as in every power run.
- An access is an edge at which ``ce_in`` is high. Reads and writes were not told
  apart, and whether each read is used was not checked.
- The macro clock power rests on the typical-only Liberty views, in which each
  clock toggle costs 1.345 pJ for both masters.
- The register split is an estimate, and 224 registers use less than their
  master's figure, so their data part is negative.
- Hold buffers reach the SRAM inputs only through other hold buffers in this count.
  A repair buffer between them counts as a repair buffer.
- The self-test has no damaged Liberty view of a macro without clock energy.
- In ``make checks-self-test`` at ``c64a38e`` the reset states self-test fails one
  case of five (``reset_gate_not_forced.sed`` on the RTL ended with RESET FAIL and no
  tap checked, not the expected tap failure). The change does not touch that check
  or its inputs, and it is left open. The scan, bank enable, floorplan, SLVT share,
  clock tree, constant flop and power window self-tests passed.
