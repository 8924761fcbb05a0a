==========================================
Run r42: a core reset while clk is stopped
==========================================

Cause
=====

The bank enable check learned of the core reset only by sampling ``rst_n`` at clk
edges, and cleared its reorder window count two edges later. A ``rst_n`` pulse that
falls and rises while clk is stopped is never sampled there. The core still takes
it: the synchronizer's first two stages clear at once, so ``rst_core_n`` is low at
the second and third clk edges after clk runs again, and the reorder buffer starts
its windows again at the next decode write. The check went on counting from
before the pulse and expected the old schedule. The interface specification,
section 7.4, gives such a pulse ``d`` equal to ``e``, at the first clk edge after
clk runs again.

Change
======

The testbench's run ``resets`` ends with two such pulses (commit ``f529f74``). With
CTRL at 0xFF and every slot valid, clk stops low after a rising edge, more than
1,200 cycles into the schedule. ``rst_n`` falls two pclk cycles later, is low for
33 ns and then 38 ns, and clk runs again about 70 ns after the rise. The model takes
each pulse with ``d = e`` at the first edge after clk runs again, and every output
is compared with it for 1,500 cycles after each pulse.

The check now clears its window count, and counts the edges in which every gate
must be closed, at the clk edges that sample ``rst_core_n`` low (commit
``2499b2e``). For a pulse that clk samples these are the edges of before, from
``d+2``, and the gates are now also held closed up to edge ``e+3``, while the core
is still held.

Results
=======

The next table gives ``make check-bank-enables`` on the testbench with the new
case, before and after the change of the check. Each ran all 12 bench runs in the
four-state simulator.

=====================  ===============================  ===============================
Figure                 Check of ``f529f74``             Check of ``2499b2e``
=====================  ===============================  ===============================
Verdict                FAIL on run ``resets``, 1 of 12  PASS, 12 of 12
Run ``resets``         22,786 of 22,792 edges, 321      22,786 of 22,792 edges, 372
                       held closed                      held closed
Other runs             pass                             pass, 4 more edges held
                                                        closed per sampled reset
=====================  ===============================  ===============================

Before the change the check failed from edge ``d+4`` of the first pulse:

.. code-block:: text

   test=resets,seed=2: assertion reorder_enable_follows_windows failed 1919 times,
     first: reorder macro 0 clock gate enable 0, schedule 1 (window 27, slot 102)
   bank enables: FAIL on test=resets,seed=2 (1 of 12 runs, design.json)

After it:

.. code-block:: text

   bank enables: PASS, every SRAM clock gate follows the schedule in 12 runs (design.json)

The check's self-test gave 8 of 8 cases as expected. The bench's own build
(``tb/run.sh``, with the internal reset assertion) passed all 12 runs, the run
``resets`` in 2.0 s, and the check of the bench without the new case passed before
the change as well. A model that takes ``d`` one edge late, or ``e`` one edge early
or late, fails the new case in a scratch copy. The text changes of the same commit,
in the flow settings and the sign-off configuration, left ``make gds`` with the
routed DEF ``85f5d2a2...0196`` of release 1.6.

What failed or was not checked
==============================

- The case must end its run, because the bench counts clk edges from time zero in
  some of its edge helpers, which a stop shifts. The run ``resets`` now ends at
  about 23,000 ns of the watchdog's 24,000 ns.
- A tag error event still crossing when clk stops and then meeting the reset is not
  simulated. The case waits for every event to settle first.
- A pulse on ``presetn`` while clk or pclk is stopped is not simulated.
