===========================================
Run r27: release 1.4 from a clean checkout
===========================================

Run r27 built release 1.4 from a clean checkout of commit ``6bbd2ba``, with an empty
build folder, and ran the release bars against the record of run r25::

    git clone ... && git checkout 6bbd2ba
    make signoff-release NUM_CORES=4
    make eco-views NUM_CORES=4

``make signoff-release`` made the ECO stage from scratch. It rebuilt release 1.3 from
commit ``f5e1b67`` at four threads, found its routed DEF's SHA-256 to be
``a8fbb84b...08e8``, applied the two patches of ``eco/``, synthesized the patched RTL,
derived the same 30-gate patch and wrote the ECO layout, whose routed DEF has the
SHA-256 ``27aa28b54a1128d15bd45a7926fe06e8d3fab84baad42eb532e4f2b7056c5e6e``, the
DEF of runs r24 and r25. It then ran ``signoff/dfse_eco.toml`` with the release bars
and the ECO's own checks. CI ran in another clean clone beside it.
``runs/r27_release.txt`` is the excerpt. The sign-off run ended::

    PASS  frozen       11 of 11 items passed, 137 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  faults       4 of 4 items passed, 256 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS dfse_eco: 31 passed; not applicable: antenna, rebuilt, levels

The record check compared 19 figures with run r25 and found them within its bounds,
and nothing was open.

Own checks
==========

The ECO's own checks ran on the same layout after the sign-off run and passed::

    floorplan check: PASS
    scan shift: PASS, 9 chains of 897i 898 898 898 898 898 898 898 75i flops shifted (build/eco/layout/dfse_final.v)
    SLVT share: PASS, 9.5% within 32%, 4401 of 46556 cells (LVT 42155, SLVT 4401; left out: 10 macro, 68238 physical) in build/eco/layout/dfse_final.def
    clock tree: PASS, clk skew 24.8 insertion 197.1, pclk skew 1.2 insertion 49.9 ps at corner slow
    constant flops: PASS
    bank enables: PASS, every clock gate of the history follows the schedule in 12 runs (build/eco/src/design.json)
    eco drc: PASS, the ECO breaks no rule in its region that the start keeps
    eco drc: self-test PASS, the damaged clip breaks M5.S.1, M5.W.1
    masks: PASS, no layer below the first metal differs
    spare table: 493 spare cells in 29 clusters, all in build/eco/layout/dfse_final.def, 31 used and 462 free

The mask comparison found the same 12 layers as run r24 (M2 to M7 and V1 to V6),
its self-test caught each of its damaged inputs, and the spare tables matched the
committed ones, with their six damaged inputs caught. The region DRC took about 35
minutes a pass, and the whole run 128 minutes beside CI.

Views
=====

``make eco-views`` built the views of the release 1.4 layout in the same checkout,
after building those of release 1.3 in the ECO's start folder.
``make check-views`` passed and caught each of its eight damaged copies, and
``make compare-views`` timed the port arcs of each model against the routed block.
The abstract's 212 pins equal those of release 1.3 shape by shape, and a copy with
two bits swapped was caught::

    pins: PASS, all 212 pins of build/eco/views/dfse.lef equal those of build/eco/base/src/build/views/dfse.lef
    eco-views: swapped copy caught: pins: pin smp_data[3] differs from build/eco/base/src/build/views/dfse.lef

What was not checked
====================

- The drc check drew the 52 windows of seed 0. The draws of seeds 1 to 40 were not
  repeated on release 1.4, and the region DRC covers the box of the ECO's cells.
- ASAP7 has no LVS deck, so lvs traced the metal to the cells' pins.
- The run shared the machine with CI, so its time is no measure of the stage.
