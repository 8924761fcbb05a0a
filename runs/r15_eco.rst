=======================================================
Run r15: the ECO stage on the routed layout of 1.1
=======================================================

Release 1.2 changes the register interface only: a RESTART write of 1 also clears
that port's STATUS.TAG_ERR, and ID reads revision 3 (interface specification,
section 6). The change was made as an ECO on the routed layout of release 1.1, so
that everything the change does not need stays as released. The flow had no ECO
stage, and ``make eco`` was written for it (flow notes, section 2). This record
covers the stage's first runs at commits ``1421c4a`` to ``9ca754c``, which gave the
same ECO layout each time.

Change set
==========

The stage rebuilt release 1.1 from commit ``31878cc`` in ``build/eco/base`` and found
the routed DEF's SHA-256 to be the release's, ``028af9c8...0c0b``, before any edit.
The patched RTL was synthesized with the release's script (41,788 cells against
41,965). The comparison of the two netlists, register by register, gave nine
points:

.. code-block:: text

   diagnosis: points that differ, with registers paired by name or behaviour (9): u_regs.read_data[0]$_DFFE_PP_:data, u_regs.status[0]$_SDFF_PP0_:data, ...
   Verdict: NOT-EQUIVALENT (exit 1)

These are the eight TAG_ERR flops and bit 0 of the read data register, which
loads the ID's revision. Gate names differ between the two netlists, and a first
structural comparison of the cones found 4,723 endpoints different for that reason
alone, so the comparison is made by function and the cones are copied whole. The
cones of the nine endpoints hold 61 gates.

Layout step
===========

The layout step copied the 61 gates, moved the nine data pins and swept 21 gates of
the old cones that then drove nothing. Repair found no setup or hold violation, and
on the new cells alone it removed one inverter pair and sized down or changed the
flavour of 11. The legaliser moved the new cells by at most 3.1 um from their
targets, with every start cell locked. The detailed router needed three passes
(6, 1 and 0 violations) on the 127 touched nets. The next table compares the ECO
layout with the start, from ``build/eco/report.txt``.

============================  ===========  ======
Figure                        Release 1.1  ECO
============================  ===========  ======
Logic cells added                          59
Logic cells removed                        21
Start cells resized                        0
Start cells moved                          0
Fill removed under new cells               67
Fill added in the gaps                     133
Nets new, removed                          59, 21
Nets with new pins or wires                69
Setup WNS at SS (ps)          +36.3        +36.3
Hold WNS at SS (ps)           +19.1        +19.1
Setup WNS at FF (ps)          +330.1       +330.1
Hold WNS at FF (ps)           +8.6         +8.6
Standard cells                47,050       47,088
============================  ===========  ======

The slack is that of the flow's final report. The new cells lie along the south
edge between x = 36 and 66 um, next to the APB pins and the port buffers that feed
them, inside a box of 30 x 9 um. The stage, from the rebuild of release 1.1 to the
report, took 4.5 minutes on four threads. Run twice, and again after the RTL change
was written in another form, it gave the same routed DEF, SHA-256
``3383bffeacff780b5b4805d71af0d8bed8e519e0ae9d76a5952b037226cc29ec``.

Sign-off checks
===============

Every check but the function group and the record ran on this layout in runs of
their own, and passed: frozen (7 of 7, with the 21 removed gates excepted),
equiv, rtl, structure, crossings, slack (setup +51.4 ps at SS, hold +8.6 ps at FF,
as release 1.1), placement, size, grid, macros, lvs, electrical, parasitics,
corners, power (72.37 mW), routing, exceptions, constrained, clocks, sdc, ir and
drc. The own checks passed too (``make eco-checks``).

The drc check drew 52 windows, and three more seeds 58 more, 110 in all. Of the
four windows that hold the new cells, only one was drawn. The platform's DRC deck
was therefore run on the ECO region of both layouts (``make eco-drc``), and the ECO
breaks no rule there that release 1.1 does not break. It adds 10 markers of M4.S.5,
the parallel run length of M4 on adjacent tracks, which release 1.1 breaks 14 times
in the same region and 1,610 times in the drawn windows. Sign-off counts that rule
among those that stock blocks break.

What failed
===========

- The first layout step stopped on an object that repair had removed, since it
  kept the new cells as objects. It now finds them again by name after repair.
- The floorplan check could not read a routed DEF and counted fill in the
  utilization. It now skips the wiring and the fill.
- A first region check that failed on every new marker failed on the 10 M4.S.5
  markers above. It now fails on a rule that the start keeps, as sign-off does.
