================================================
Run r33: metal-only ECO on release 1.5, scratch
================================================

Run r33 showed the ECO stage's metal-only mode once on release 1.5's layout, with a
scratch change of one register that was not released. It ran in a clone of commit
``cc40eeb``, whose ECO stage starts from release 1.5, with a patch in ``eco/`` that
was never committed::

    cp slot_reset_one.patch eco/scratch_slot_reset.patch
    make eco
    signoff run signoff/dfse_eco.toml --only frozen,equiv,bench,placement,power,goals -j 4 --out OUT

Change
======

The patch resets the reorder buffer's window slot counter to 1 in place of 0. The
counter is read only while the buffer is active, and the first decode write loads
it with 0, so its reset value is never seen at the ports and the bench still passes.
Synthesis gives the slot's bit 0 a new next state, and that one register is the
whole change set (``u_reorder.slot[0]``).

Stage
=====

The stage rebuilt release 1.5 from commit ``ade55e7`` at 8 threads and found its
routed DEF ``a19f120a...e63e``, then derived and placed the patch in 5 minutes. The
next lines are from its log and report::

    eco_patch.py: 1 endpoints, 1 spare gates, 0 pins of dead gates tied
      spare_15_2 (AO22x1_ASAP7_75t_L, cluster 15 at 167.6, 72.6 um): Y=eco_net_0 from A1=_07310_, A2=_07310_, B1=_43795_, B2=_43795_
    logic added                        0
    logic removed                      0
    resized                            0
    moved                              0
    rerouted (new and changed)         4
    eco report: PASS, no cell added, removed, resized or moved, pins and supply nets unchanged

One spare AO22 of cluster 15, with its inputs paired, serves as the OR of the reset
and the old next state. Four nets were routed, 244 um in all, most of it on M6 and
M7. The stage's own timing moved setup at SS from +23.9 to +24.0 ps and left hold
unchanged.

Sign-off
========

The ECO configuration's checks that a metal-only change must pass were run on the
ECO layout, and each passed::

    PASS  frozen       11 of 11 items passed, 111 s
    PASS  equiv        6 of 6 items passed, 261 s
    PASS  bench        16 of 16 items passed, 263 s
    PASS  power        4 of 4 items passed, 627 s
    PASS  goals        11 of 11 items passed, 0 s
    figures: ... power_mw=61.914

The frozen table held the base layers, placement, ports, pins, pin order, outline,
clock tree and the layers M8, M9, V7 and V8 to release 1.5's routed DEF, and the
goals held cells added, removed, moved and resized to 0 and power in steady state
to 65.0 mW (61.914 against release 1.5's 61.912). ``runs/r33_eco_scratch.txt`` is the
excerpt.

The cell-adding mode ran on the same change in the same clone (``make eco
ECO_MODE=cells``, 2.6 minutes from its own rebuild of release 1.5): it added five
cells in lifted fill, removed one, moved no start cell and rerouted 14 nets, and
wrote its frozen table for the one removed cell. Its layout was not signed off.

What was not checked
====================

- The rest of the ECO configuration (slack, drc, ir, coverage, mutants and the
  others) and the ECO's own checks, region DRC and masks were not run, because the
  change was a demonstration and is not released.
- The spare tables were not regenerated for the scratch layout.
