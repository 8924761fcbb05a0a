=======================================================
Run r29: SRAM clock measures of release 1.5 in layout
=======================================================

Run r29 judged the two SRAM clock measures of the specification, section 8.2, on the
routed layout of the sources, by the sign-off command's power check in the
steady-state window and over the whole workload. The layout was built at commit
``b2c30f0`` (routed DEF ``3c20388d...8f06``, eight threads); the breakdown is that of
commit ``a7baeec``::

    make gds NUM_CORES=8
    make power-steady NUM_CORES=6
    make power-breakdown POWER_RUN=build/signoff/dfse_steady
    signoff run signoff/dfse_workload.toml --only bench,placement,power,goals -j 6 --out build/signoff/dfse_workload

Cause
=====

Run r28 gave release 1.4 66.93 mW in steady state, 1.9 mW above the goal. The ten
macros drew 22.89 mW, 21.52 mW of it at their clock pins, and each history macro was
clocked at every access of its pair, each reorder macro at every edge. Two groups of
those edges did no work: a hi macro's in the merge reads, which use parents alone,
and a reorder macro's, whose row held one decision in 13 of 32 bits.

Change
======

The history's lo macro holds every parent, so a merge read clocks it alone, and the
reorder buffer holds two decisions a row, so each macro is written and read in half
of its cycles. Each macro has its own clock gate and enable register (commit
``66456a3``, reviewed before the RTL changed, DR-47 to DR-49), and the reorder write
data loads only in write cycles (DR-48). The bank enable check holds all ten gates
(commit ``b901ae7``). A first layout without DR-48's fix (commit ``c675f91``, built
the same way in a scratch clone) gave 62.156 mW in steady state.

Results
=======

The power check passed in the window, and the window check held the run to it::

    PASS  power        4 of 4 items passed, 384 s
            note: activity is counted from 2400 to 3424 ns of the run's 3475
    figures: power_mw=62.028
    power window: PASS, 2400 to 3424 ns, 1 schedule periods, dec_valid high throughout

The whole workload's run passed its goals with the bench and the placement check::

    PASS  bench        16 of 16 items passed, 278 s
    PASS  power        4 of 4 items passed, 454 s
    PASS  goals        7 of 7 items passed, 0 s
    figures: ... power_mw=57.477

The next table gives release 1.4 (run r28) against the sources in mW at TT in the
steady-state window, by the groups of ``make power-breakdown``. Power rests on the
SRAMs' typical-only views and is an estimate.

=======================================  ========  ========  ==========
Group                                    1.4       1.5       Difference
=======================================  ========  ========  ==========
History lo macros (4)                    8.62      8.61      -0.01
History hi macros (4)                    8.61      5.91      -2.70
Reorder macros (2)                       5.66      2.99      -2.68
Fixed power per macro                    14.00     14.00     0
Register clock pins (estimate)           8.21      8.40      +0.19
Register data (estimate)                 5.30      5.34      +0.04
Combinational logic                      10.96     10.98     +0.02
Clock-tree buffers                       2.94      2.98      +0.04
Clock gates                              0.01      0.02      +0.01
Hold buffers at SRAM inputs              0.75      0.78      +0.03
Other hold buffers                       0.35      0.45      +0.10
Repair buffers                           1.43      1.50      +0.07
Port buffers                             0.09      0.08      -0.01
Total (power_mw)                         66.93     62.03     -4.91
=======================================  ========  ========  ==========

Each hi macro is clocked at 512 of the window's 1,024 edges and draws 1.478 mW
against 2.153 mW, and each reorder macro at 512 and draws 1.494 mW against
2.832 mW, as section 8.2 expected. The registers grew by 136 (7,400), the enable
and holding registers of DR-47 among them, and draw 0.23 mW more. The rest of the
difference comes from a new placement and tree, since release 1.4 was an ECO on
release 1.3's layout, with 2,688 hold buffers against 2,267 and 1,945 repair
buffers against 1,789. The measures save 5.38 mW in the macros and cost about
0.2 mW in the registers, gates and reorder logic.

=========================  ===========  ===========
Figure                     1.4          1.5 sources
=========================  ===========  ===========
Steady state (mW)          66.93 (r28)  62.03
Whole workload (mW)        62.60 (r25)  57.48
Worst slack, flow (ps)                  +27.7
clk skew, flow (ps)                     23.3
=========================  ===========  ===========

What was not checked
====================

- Only the workload's seed 1 was measured, and glitch power is left out.
- Steps 2 and 3 of the plan (cells downsized on paths with slack, fewer hold buffers
  at the SRAM inputs) were not tried, because the goal was met with 2.97 mW to
  spare.
- Timing at sign-off is judged by run r30, not here.
