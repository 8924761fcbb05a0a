=====================================================
Run r12: pin plan and re-closure of the 1.1 layout
=====================================================

Run r12 is the whole sign-off run, with the record renewed, of the layout built from
the frozen RTL with the pin plan (commit ``2e51f0e``; the record is commit
``31878cc``). It gave SIGNOFF PASS, and the own checks passed on the same layout.

Cause
=====

Release 1.0 left the pins to the flow's pin placer, which placed them after a first
global placement, close to where that placement had put the logic. Buses came out in
clumps and out of index order: ``smp_data`` in 13 pins at 3.08 to 26.41 um and 19 at
111.85 to 122.12 um on the west edge, ``paddr`` and ``pwdata`` each split across
60 um of the south edge. The placer then kept many port registers near their loads
rather than their pins. On the routed layout of run r08 the coefficient update
registers lay at x = 171 to 187 um, behind pins on the west edge, and the worst
port register stood 210.6 um from its pin (``make port-distances`` on that layout)::

    distance: coef_data   32 registers, worst  186.6 um, mean  177.3 um
    distance: smp_port     3 registers, worst  210.6 um, mean  207.8 um
    distance: tdec_data   12 registers, worst  185.0 um, mean  114.0 um
    distance: all        175 registers, worst  210.6 um, mean   82.5 um

Fix
===

The pin plan (specification, section 6.1) places every signal pin at a coordinate
that follows from its group's first pin and its edge's pitch. It was reviewed
before the pin script was written (findings DR-26 to DR-33), and each finding was
fixed in the plan or stated in the specification. The changes are:

- ``flow/pin_plan.csv`` holds the plan. ``flow/pins.tcl`` finds each group's ports by
  query, places every pin at its planned place, and stops on a pin off its layer's
  tracks, within spacing of a strap, or on a port in no group. The flow's pin
  placer then finds nothing left to place.
- ``flow/port_fences.tcl`` puts the port registers of the samples, coefficients,
  tentative decisions, decisions and APB read data into placement fences along
  their pins, from 1 um to 6 um into the core. The fences stand from the first
  global placement, so the scan chains are stitched with those registers in place.
- The layout flow repairs the scan inputs against an input 25 ps earlier than
  sign-off's (``constraints/scan.sdc``, with its reason). The scan pins lie at the
  west of the south span and the chain heads up to 190 um away. On a first build of
  the plan such a routed wire gave 14 to 24 ps less hold at FF than the global-route
  estimate, and ``scan_in[6]`` missed hold by 4.0 ps in the flow's final report
  (below).
- The floorplan check and the views check hold the pins of the placed layout and of
  the abstract to the plan, and each fails on a copy with ``smp_data[3]`` and
  ``smp_data[4]`` swapped. The pin script, run on the first placement with a copy of
  the plan whose ``scan_in`` starts at 45.516 um, stopped with ``Pin scan_in[2] at
  45.804 um is within spacing of a M5 strap``.

Judged at placement and global route
====================================

Builds of the plan were judged at placement and global route before detailed
routing, and the scan-input hold was found on the first routed build. The next
table gives them. Hold in the last column is the flow's own figure after detailed
routing, against its own constraints.

===============================================  ===========  ===========  ============
Build                                            Placed WNS   Global WNS   Routed hold
                                                 at SS (ps)   at SS (ps)   at FF (ps)
===============================================  ===========  ===========  ============
release 1.0 (run r08)                            +47.8        +17.5        +8.6
first plan, fences after the stitch              +32.9        +13.2        -4.0
the same, hold margin 20 ps on every path        +32.9        +11.8        +7.5
the same, hold margin 15 ps on every path        +32.9        +11.9        -2.9
the same, 25 ps on the scan inputs alone         +32.9        +18.1        -14.2 (+10.8)
reviewed plan, fences before the stitch (r12)    +49.4        +17.3        +8.6
===============================================  ===========  ===========  ============

The miss was one path, ``scan_in[6]`` to the head of chain 6 in the bank 2 channel.
A margin of 20 ps on every path closed it with 5,037 hold buffers at the clock tree
instead of 1,149 (about 3,800 more cells), and 15 ps did not close it. A margin on
the scan inputs alone closed it with no other cost: the flow's -14.2 ps there is
against its input 25 ps earlier, so +10.8 ps against sign-off's. Global routing of
run r12 ended with one gcell edge on M6 one track over its adjusted capacity, where
free tracks remained (as in run r08), and detailed routing ended with 0 violations.

Sign-off
========

The run gave SIGNOFF PASS with 29 checks passed, lock among them, and frozen,
antenna, rebuilt, levels and record not applicable (the record was written, not
compared). The own checks then passed, with the pin plan's swapped copy failing::

    floorplan check: PASS
    check-pin-plan: swapped bits caught: FAIL plan: smp_data[3] lies at 74.076 um on M4, 0.042 um from the west edge, not at 73.692 um on M4
    scan shift: PASS, 9 chains of 897i 898 898 898 898 898 898 898 75i flops shifted (build/layout/dfse_final.v)
    reset states: PASS, no unknown output after either reset and taps zero after the core reset (rtl, build/syn/dfse.v)
    SLVT share: PASS, 17.9% within 32%, 8457 of 47125 cells (LVT 38668, SLVT 8457; left out: 10 macro, 68593 physical) in build/layout/dfse_final.def
    clock tree: PASS, clk skew 23.3 insertion 210.7, pclk skew 1.2 insertion 49.5 ps at corner slow
    constant flops: PASS

The whole report is ``runs/r12_record.txt``. The build took 3 minutes and the
sign-off 32 minutes on four threads. ``make views check-views compare-views`` on
the same layout passed, with the abstract's 210 signal pins where the plan puts
them and the swapped copy failing.

Before and after
================

The next table compares release 1.0 (runs r08 and r11, same layout) with run r12.
Slack is in ps, from the sign-off report; clock figures come from ``make
integration-figures`` and distances from ``make port-distances``.

==============================================  ===========  ===========
Figure                                          r08 and r11  r12
==============================================  ===========  ===========
Setup slack, mode func, SS                      +34.3        +51.4
Setup slack, mode func, FF                      +349.6       +338.9
Hold slack, mode func, SS                       +22.5        +19.2
Hold slack, mode func, FF                       +8.3         +8.6
Setup slack, mode shift, SS                     +765.4       +840.0
Hold slack, mode shift, FF                      +8.3         +8.6
Wire length (um)                                302,362      298,407
Placed cells                                    46,833       47,125
Cell area (um2)                                 6,617        6,604
SLVT share                                      9.3%         17.9%
clk insertion, registers, mean at SS            153.1        152.8
clk skew at SS, registers and all sinks         12.1, 25.0   15.4, 23.7
pclk insertion, mean at SS                      43.2         21.8
Power (mW, estimate)                            72.21        72.37
Static drop VDD (estimate)                      1.47%        1.15%
Static drop VSS (estimate)                      1.45%        1.41%
Port to register, worst (um)                    210.6        127.0
Port to register, mean (um)                     82.5         14.1
Port to register, fenced interfaces, worst      186.6        20.6
==============================================  ===========  ===========

Setup at SS gained 17.1 ps. Its worst path is now in stage 5 of the select
(``u_select.s4_kept[1]`` to ``u_select.s5_kept[48]``, +51.4 ps); in run r08 it was
stage 3 (``u_extend.s2_complement_sum[97]`` to ``u_select.s3_kept[131]``, +34.3 ps).

The losses and their worst paths:

- Hold at SS fell by 3.3 ps. The worst path is now a history write register fed
  from a carry register of the path state, ``u_path.stage_carry[1697]`` to
  ``u_history.write_data[64]`` (+19.2 ps). In run r08 it was ``smp_port[1]`` into its
  port register (+22.5 ps). Both are held by the flow's 10 ps margin at FF, where
  the figure that binds (+8.6 ps, ``u_path.path_metric[47]`` to
  ``u_select.s3_kept[439]``) improved.
- Setup at FF fell by 10.7 ps and setup at TT by 1.0 ps, on paths with over
  290 ps to spare.
- The SLVT share rose from 9.3% to 17.9%, and leakage from 1.37 to 1.40 mW. After
  the clock tree of run r08 the repair found setup paths below its margin and
  re-sized all cells together for slack and area, which swapped 4,402 cells back to
  LVT. In run r12 it found no setup violation and left the cells as synthesis and
  placement had sized them. The share stays well within the 32% limit.
- Placed cells rose by 292, since the repair inserted 2,523 hold buffers (1,744 at
  the clock tree, 779 at global route) against 2,401 in run r08.
- The clk skew over the registers rose from 12.1 to 15.4 ps at SS, within the
  tree's 25 ps bound, and over all sinks it fell. The pclk insertion halved, since
  the APB register block now lies next to the south pins.
- The scan outputs still leave from the last flop of each chain, wherever the
  stitch ends it: ``scan_out`` worst 127.0 um, mean 49.2 um (129.8 and 54.0 in run
  r08). They have no fence, by design.

What was not checked
====================

- The experiments of the table above ran in a scratch build and are not
  reproducible from a commit: only the reviewed plan (r12) is.
- The flow-only margin on the scan inputs covers the routed scan wires of this
  layout; a layout with other chain heads may need another value.
- About a third of the west pins meet a supply via landing 2.3 um into the core
  (DR-27). The router left them with a jog and no violation, but no check holds
  the jog's length.
