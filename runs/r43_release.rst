====================================================
Run r43: release 1.6 signed off again at ``bd63a43``
====================================================

Run
===

A clone checked out at commit ``bd63a43``, with an empty build folder, ran
``make signoff-release``: ``make gds`` at the default 8 threads, the sign-off run of
``signoff/dfse.toml`` with the release bars against the record of run r38, the
window check, the whole workload's power, the steady state of the workload with
seed 2 and the project's own checks. It then ran ``make views check-views
compare-views``. The commit holds the sources of release 1.6 with the testbench's
core reset while clk is stopped (``f529f74``), the bank enable check that takes
the synchronized core reset (``2499b2e``, run r42), and text changes in the flow
settings' clock tree comment, the tree preparation script's banner and the reason
of the shift-mode reset crossing in ``signoff/dfse_common.toml``.

.. code-block:: text

   PASS  mutants      2 of 2 items passed
   PASS  faults       4 of 4 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS dfse: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   power window: PASS, 2400 to 3424 ns, 1 schedule periods, dec_valid high throughout

``runs/r43_release.txt`` holds the excerpts. The run took 41 minutes, and the views
2 minutes.

Results
=======

The routed DEF is ``85f5d2a250b36252cd74ab2961620c0181302db3b2170833661384508aa00196``,
that of releases 1.6 (runs r38 and r41). The next table gives the figures against
run r41.

===========================================  ========================  ==================
Figure                                       Run r43                   Run r41
===========================================  ========================  ==================
Setup slack at SS, TT, FF (ps)               +38.7, +222.4, +286.5     the same
Hold slack at SS, FF (ps)                    +23.7, +8.6               the same
Power in steady state (mW)                   62.15                     the same
Whole workload, seed 2 steady state (mW)     57.60, 62.12              the same
IR drop VDD, VSS                             1.10%, 1.16%              the same
Synthesized, placed cells                    42,043, 47,253            the same
Coverage (lines, branches)                   620, 200 at 100%          the same
Mutants at the default draw                  29/30, 18/20              28/30, 18/20
Mutants at seeds 2 and 3                     29/30 19/20, 26/30 19/20  the same
Gate simulation                              24 of 24                  the same
Own checks                                   passed                    passed
Views, damaged copies caught                 8 of 8                    8 of 8
===========================================  ========================  ==================

The default draw's one more catch is not the new case's. The mutant that holds pair
1's hi clock gate enable at 1 survived in run r41. In this run the command set it
aside by its rule for macro pins that change only while idle, without proof, and
drew mutant 30 in its place, which run ``saturate`` caught. A ``make signoff`` on
the working tree before the new case, with the same sources and check, left that
mutant a survivor and gave 28 of 30, so the rule's analysis does not always
finish. Mutants at seeds 2 and 3 ran in runs of their own on this commit at 4
threads each. Their survivors are those of open items, section 5.2.

The same ``make signoff``, before the testbench's new case, gave SIGNOFF PASS with
30 checks and record 19 of 19, and every own check passed, in 41 minutes. Before
it, ``make gds`` on the working tree with the text changes ran the flow again from
the clock tree, since the flow settings' content had changed, and wrote the same
routed DEF.

What failed or was not checked
==============================

- Nothing failed. The test command (``bash .ci/run``) ran on a fresh clone of
  ``422e95e``, the commit of this record, with an empty HOME: 24 passed, 0 failed,
  in 32 minutes. It has 24 steps rather than 29, because the five steps of the ECO
  stage's patched copy left CI (commit ``7a88d7a``).
- The drc windows over seeds 1 to 40 were not drawn again, since the layout is the
  one of run r40.
- The ECO stage is outside the build and CI. It was not run.
