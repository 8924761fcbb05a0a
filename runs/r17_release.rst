==========================================================
Run r17: release 1.2 from a clean checkout, with its views
==========================================================

Release 1.2 was built and judged from a clean checkout of commit ``73ddb37``, in a
new clone with an empty build folder, with::

    make signoff-release NUM_CORES=8
    make eco-views NUM_CORES=8

The ECO stage ran from scratch in that checkout. It rebuilt release 1.1 from commit
``31878cc`` and found the release's routed DEF checksum, ``028af9c8...0c0b``, then
synthesized the patched RTL, took the same nine endpoints and wrote the ECO layout
with the routed DEF ``3383bffeacff780b5b4805d71af0d8bed8e519e0ae9d76a5952b037226cc29ec``,
the same as in runs r15 and r16. The ECO report passed, and so did its self-test:
two equal netlists were refused, and a copy with one start cell moved failed.

Sign-off
========

The run gave SIGNOFF PASS with 31 checks passed, lock, frozen and faults among them,
and antenna, rebuilt and levels not applicable. Nothing was open: the pending list
is empty and the release bars left every check in. The record check passed 19 of
19 figures against run r16, and every figure equals that run's. The last lines
were::

    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       3 of 3 items passed, 330 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS dfse_eco: 31 passed; not applicable: antenna, rebuilt, levels

The own checks then passed on the ECO layout: the floorplan with the pin plan, the
scan shift through all nine chains, the SLVT share (17.9%), the clock tree, the
constant flops, and the platform's DRC deck on the ECO region, whose damaged copy
failed. The build, the sign-off and the own checks took 43 minutes on eight
threads, beside a CI run in another clone, and the views 7 minutes more. ``runs/r17_release.txt`` is the excerpt.

Hand-off views
==============

``make eco-views`` rebuilt the views of release 1.1 in its own checkout, wrote those
of the ECO layout in ``build/eco/views`` with one tool run for each mode and corner,
and checked them. All eight damaged copies of the views check failed with their
own messages, and the abstract's 212 pins equal those of release 1.1 shape by shape. A
copy of the abstract with ``smp_data[3]`` and ``smp_data[4]`` swapped failed that
comparison. The compared arcs agree with the block as in release 1.1, and those of
the APB inputs moved by a few ps with their new loads (integration notes, section
8).

What was not checked
====================

Mutants ran at the default draw only. The drc check drew its default 52 windows,
and the region check with the platform's deck stands in for the windows of the new
cells that it did not draw (run r15).
