=========================================================
Run r39: steady-state power on the second seed's workload
=========================================================

Cause
=====

The power goal in steady state was judged in one schedule period of the workload
with seed 1 alone (open items, section 1.1), so nothing showed how far the figure
moves with the samples and bring-up of another seed.

Change
======

``signoff/dfse_second_seed.toml`` judges the power check alone in the window of
``signoff/dfse_second_seed_window.toml``: the workload run with seed 2, 2,400 to
3,424 ns, the window of the first seed (commit ``a06ef0b``). With seed 2 the bench
enables the last port at clk edge 549 and the run ends at 3,466 ns, so the window
lies in steady state. ``make signoff`` runs it with ``make power-steady``, whose
window check requires ``dec_valid`` high throughout and a run that covers the
window, and whose breakdown follows.

Results
=======

The next table gives the sign-off command's power groups for the workload with
seed 2 on release 1.5's layout (routed DEF ``a19f120a...e63e``, rebuilt at
``ff81a4a``) and for both seeds on release 1.6's (run r38), in mW at TT. Release
1.5 drew 61.91 mW in the window with seed 1 (run r30). Power rests on the SRAMs'
typical-only views and is an estimate.

==========================  ===========  ===========  ===========
Group                       1.5, seed 2  1.6, seed 1  1.6, seed 2
==========================  ===========  ===========  ===========
Total                       61.89        62.15        62.12
Macros (with fixed 14.0)    31.51        31.50        31.51
Registers                   13.73        13.73        13.73
Combinational logic         13.65        13.75        13.72
Clock tree                  3.00         3.17         3.17
Leakage                     1.37         1.37         1.37
==========================  ===========  ===========  ===========

The window check passed on each (``power window: PASS, 2400 to 3424 ns, 1 schedule
periods, dec_valid high throughout``). The two seeds differ by 0.02 mW on release
1.5 and by 0.03 mW on release 1.6, in the combinational logic, so the goal of
65.0 mW holds in steady state on both seeds with 2.9 mW to spare.

What failed or was not checked
==============================

- Two seeds are not a distribution. Each is one period of one workload, in which
  every slot is valid.
- Release 1.5's seed 1 figure is run r30's, whose groups were not kept here.
