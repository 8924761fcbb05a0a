===========================================
Run r22: release 1.3 from a clean checkout
===========================================

Run r22 built release 1.3 from a clean checkout of commit ``f5e1b67``, with an empty
build folder, and ran the release bars against the record of run r20::

    git clone ... && git checkout f5e1b67
    make signoff-release NUM_CORES=4
    make views check-views compare-views NUM_CORES=4
    python3 scripts/lef_pins_compare.py RELEASE_1.2/dfse.lef build/views/dfse.lef

The layout was built at four threads, and its routed DEF has SHA-256
``a8fbb84ba199ef5a3c9101ae1adc0a4e13308c32c660504f5a23ecfd04bf08e8``, the DEF of run
r20. The release bars passed with nothing open, the record check compared 19
figures with run r20 and found them equal, and the own checks passed. The whole run
took 60 minutes. ``runs/r22_release.txt`` is the excerpt. The last lines were::

    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       3 of 3 items passed, 428 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS dfse: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The own checks gave::

    scan shift: PASS, 9 chains of 897i 898 898 898 898 898 898 898 75i flops shifted (build/layout/dfse_final.v)
    SLVT share: PASS, 9.5% within 32%, 4401 of 46556 cells (LVT 42155, SLVT 4401; left out: 10 macro, 68238 physical) in build/layout/dfse_final.def
    clock tree: PASS, clk skew 24.8 insertion 197.1, pclk skew 1.3 insertion 49.8 ps at corner slow
    constant flops: 32 found in build/layout/dfse_final.v, 0 not allowed

with the floorplan and pin plan, the four-state reset states and the spare table
passing too, and the spare table's three damaged inputs failing.

First attempt
=============

A first release run, in a clean checkout of commit ``6efddfa``, rebuilt the same
routed DEF and passed every check but ``faults``, which could not copy the project
for want of disk space::

    ERROR faults       0 of 3 items passed, 2 s
            error release_keeps_withdrawn: the project could not be copied: [Errno 28] No space left on device: ...

Scratch folders of the power trials and the drc draws were removed. CI at that commit
had also failed one step: the constant-flop check read the spare flops' allowance
for the synthesized netlist, which holds no spare, and failed on an allowance that
matched nothing. Commit ``f5e1b67`` put that allowance into a file of its own, read
only for netlists of the layout, which changes no input of the layout. CI passed 23
of 23 there, and the release run was made again at that commit.

Views
=====

``make views`` wrote the hand-off views of the release 1.3 layout in the same
checkout. ``make check-views`` passed and caught each of its eight damaged copies
(two corners out of order, a missing timing view, a missing pin, a missing supply
pin, a moved strap, an obstruction over a pin and two swapped bits).
``make compare-views`` timed the port arcs of each model against the routed block,
with the figures of the integration notes, section 8. The abstract's 212 pins equal
those of the release 1.2 views of run r17 shape by shape::

    pins: PASS, all 212 pins of build/views/dfse.lef equal those of .../dfse.lef

What was not checked
====================

- The drc check drew the 52 windows of seed 0, as in run r20. Seeds 1 to 40 drew 202
  of the 260 windows (run r21), with no deck run on them.
- ASAP7 has no LVS deck, so lvs traced the metal to the cells' pins.
