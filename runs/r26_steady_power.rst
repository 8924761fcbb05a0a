================================================
Run r26: power of release 1.4 in steady state
================================================

Run r26 measured the power of release 1.4's ECO layout in steady state, beside its
figure on the whole workload (run r25), as run r23 did for release 1.3. The layout
was that of run r24 (routed DEF ``27aa28b5...5e6e``), judged at commit ``d662370``::

    make power-steady STEADY_CONFIG=signoff/dfse_eco_steady.toml NUM_CORES=4

Cause
=====

The first run used release 1.3's window, 1,200 to 3,248 ns, and its own window
check failed::

    power window: FAIL, dec_valid is high for 93.34% of the window with 1.12305e+07 toggles/s, so the window starts before the schedule is full

Release 1.4's bench brings the ports up as software does after power-up (integration
notes, section 11.1). Its workload reads ID, CTRL and STATUS and enables the ports
in two CTRL writes, the first at clk edge 396 and the last port by edge 558::

    bring-up: port 5 recorded a tag error while disabled, ports 78 enabled first at clk edge 396, all by edge 558

Final decisions therefore leave at every edge only from 1,454 ns, and the run ends
at 3,475 ns, 204 ns later than release 1.3's. Two schedule periods no longer fit
between the two.

Change
======

The ECO's window stands in ``signoff/dfse_eco_steady_window.toml``: one period,
from 2,400 to 3,424 ns, at the end of the run. ``make power-steady`` takes the window
of the configuration that it runs, and its check passed::

    power window: PASS, 2400 to 3424 ns, 1 schedule periods, dec_valid high throughout

Result
======

The next table gives both releases in mW at TT, from runs r23, r25 and r26 and
``make power-breakdown``. Power rests on the SRAMs' typical-only views and is an
estimate.

==================================  ========  ============  ========  ============
Kind                                1.3       1.3           1.4       1.4
                                    workload  steady state  workload  steady state
==================================  ========  ============  ========  ============
Total                               63.89     66.91         62.60     66.94
History macros                      14.73     17.23         14.47     17.23
Reorder macros                      5.65      5.66          5.65      5.66
Fixed power per macro               14.00     14.00         14.00     14.00
Registers                           13.36     13.51         13.02     13.51
Combinational logic                 10.68     10.96         10.14     10.96
Clock-tree buffers and gates        2.95      2.95          2.96      2.95
Hold, repair and port buffers       2.52      2.61          2.36      2.62
==================================  ========  ============  ========  ============

In steady state the two releases differ by 0.02 mW. The workload of release 1.4
draws 1.29 mW less than release 1.3's because its ports idle for its first 558
cycles. The goal of 65.0 mW stays on the workload's figure, which holds at 62.60
mW. The steady-state figure of both releases lies 1.9 mW above the goal, which is
listed as open.

The two windows differ in length (two periods for release 1.3, one for release
1.4). A scratch configuration, not committed, judged release 1.3 in one period at
the end of its own workload, 2,200 to 3,224 ns, and its window check passed::

    note: activity is counted from 2200 to 3224 ns of the run's 3271
    figures: power_mw=66.995
    power window: PASS, 2200 to 3224 ns, 1 schedule periods, dec_valid high throughout

Over one period each, release 1.4 draws 66.94 mW against release 1.3's 67.00 mW,
so the spares that the ECO took into use add no power that the windows can tell
apart from the 0.08 mW between release 1.3's two windows.

What was not checked
====================

- The windows of the two releases lie at different times of different runs, since
  release 1.4's bench enables the ports later.
- Glitch power is left out, as in every power run.
- Only the workload's seed 1 was measured.
