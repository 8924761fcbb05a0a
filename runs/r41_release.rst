==========================================
Run r41: release 1.6 from a clean checkout
==========================================

Run
===

A clone checked out at commit ``e18d5f6``, with an empty build folder, ran
``make signoff-release``: ``make gds`` at the default 8 threads, the sign-off run of
``signoff/dfse.toml`` with the release bars against the record of run r38, the
window check, the whole workload's power, the steady state of the workload with
seed 2 and the project's own checks. It then ran ``make views check-views
compare-views``, and ``scripts/lef_pins_compare.py`` held the abstract's pins to
release 1.5's. The commit holds the testbench's stricter outcome at ``k`` equal to
``c`` (``73f6487``) beside the sources of run r38.

.. code-block:: text

   PASS  mutants      2 of 2 items passed
   PASS  faults       4 of 4 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS dfse: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   power window: PASS, 2400 to 3424 ns, 1 schedule periods, dec_valid high throughout

``runs/r41_release.txt`` holds the excerpts.

Results
=======

The routed DEF is ``85f5d2a250b36252cd74ab2961620c0181302db3b2170833661384508aa00196``,
that of run r38. The next table gives the release's figures against the README,
which takes them from runs r38 and r39. The abstract's 212 pins equal release 1.5's
shape by shape. The run took 80 minutes beside the test command.

===========================================  ========================  ==================
Figure                                       Run r41                   README
===========================================  ========================  ==================
Setup slack at SS, TT, FF (ps)               +38.7, +222.4, +286.5     the same
Hold slack at SS, FF (ps)                    +23.7, +8.6               the same
Power in steady state (mW)                   62.15                     the same
Whole workload, seed 2 steady state (mW)     57.60, 62.12              the same
IR drop, worst rail                          1.16%                     the same
Synthesized, placed cells                    42,043, 47,253            the same
Clock slew at TT, port register skew (ps)    41.9, 4.4                 the same
Coverage (lines, branches)                   100%, 100%                the same
Mutants at the default draw                  28/30, 18/20              the same
Own checks                                   passed                    passed
Views, damaged copies caught                 8 of 8                    8 of 8
===========================================  ========================  ==================

Mutants at seeds 2 and 3 ran in runs of their own on the sources of this commit:
29 of 30 and 19 of 20, and 26 of 30 and 19 of 20. The survivors are listed in the
open items, section 5.2. The default draw no longer leaves the acknowledge mutant
of run r38.

The test command (``bash .ci/run``) ran on a fresh clone of ``e18d5f6`` with an
empty HOME beside this run: 29 passed, 0 failed, in 61 minutes.

The spare cells of the layout were renewed by the same scripts: 493 in 29
clusters, every one free, with ``doc/spare_cells.csv`` and
``doc/spare_cells_status.csv`` regenerated (commit ``5c90cfd``) and ``make
check-spares`` passing in this run. After the release the ECO stage took release
1.6 as its start (commit ``839ac90``), and ``make eco-base`` rebuilt it from its
commit in the stage's own folder with the routed DEF above. The metal-only
configuration's frozen table names the start's DEF, so it follows by itself. No
ECO was run on release 1.6.

What failed or was not checked
==============================

- Nothing failed. The drc windows over seeds 1 to 40 were drawn once on this layout
  (run r40), not in this run.
