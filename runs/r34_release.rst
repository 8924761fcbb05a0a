==========================================
Run r34: release 1.5 from a clean checkout
==========================================

Run r34 built and signed off release 1.5 from a clean checkout of its commit
``ade55e7`` with an empty build folder, against the record of run r30, and built and
checked its hand-off views::

    git clone ... && git checkout ade55e7
    make signoff-release
    make views check-views compare-views
    python3 scripts/lef_pins_compare.py RELEASE_1.4/dfse.lef build/views/dfse.lef

The layout was built at 8 threads, the default of the commit, and its routed DEF had
SHA-256 ``a19f120a01a2772d41d52fb0c2878e7f4ec5afb52db1e4330ca8025fd557e63e``, that of
run r30. The run took 36 minutes. ``runs/r34_release.txt`` is the excerpt.

Results
=======

The sign-off run with the release bars gave SIGNOFF PASS with 30 checks, and the
record check held its figures to run r30's::

    PASS  faults       4 of 4 items passed, 180 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS dfse: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    power window: PASS, 2400 to 3424 ns, 1 schedule periods, dec_valid high throughout

Power was 61.912 mW in the steady-state window and 57.363 mW over the whole
workload, whose run passed its goals. The own checks passed, as in run r30: the
floorplan with the pin plan, the scan shift through nine chains, the reset states,
the bank enables in 12 runs, the SLVT share (6.5%), the clock tree (clk skew 23.2
ps, insertion 200.6 ps), the constant flops and the spare table with its damaged
inputs.

The views were built, and the check caught all eight damaged copies. The abstract's
212 pins equal those of release 1.4's abstract shape by shape, which ``make
eco-views`` built from commit ``6bbd2ba``::

    pins: PASS, all 212 pins of build/views/dfse.lef equal those of .../eco/views/dfse.lef

What was not checked
====================

- Release 1.4's abstract was taken from the views that ``make eco-views`` had built
  in the work tree at commit ``08af83d``, not rebuilt in this run.
- The mutants at seeds 2 and 3 were not repeated; run r30 gives them.
