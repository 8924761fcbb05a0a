===============================
Valparaiso-DFSE flow notes
===============================

1 Flow
======

The block is built by make from its own checkout. Each stage is redone when the
checksums of its inputs and settings change, and the build folder holds nothing
that the next run relies on. The next table gives the stages.

====================  ===============================================================
Target                Stage
====================  ===============================================================
``synth``             synthesis of the RTL of ``rtl/`` at SS, LVT and SLVT
``place``             floorplan, pins, power grid, scan swap, placement and stitch
``gds``               clock tree, routing, fill, final report and the merged GDS
``eco``               the ECO on the routed layout of release 1.1 (section 2)
``signoff``           the sign-off command on the ECO layout, then the own checks
``signoff-base``      the same on the full layout of ``gds``
``views``             hand-off views of the full layout (``eco-views`` for the ECO's)
====================  ===============================================================

Every step of the layout runs at ``NUM_CORES`` threads, 4 by default, and repeats
byte for byte at a given count. The ECO's steps run at 4 threads whatever
``NUM_CORES`` is.

2 ECO stage
===========

2.1 Use
-------

``make eco`` takes the RTL of ``rtl/`` with the patches of ``eco/`` applied, and
changes the routed layout of release 1.1 to match it. The RTL, constraints and
scripts of the release stay as they are, so ``make gds`` still builds the full
layout of the frozen RTL. The ECO layout is the release. The stage ends with the
report ``build/eco/report.txt``.

The stage assumes the following.

- The clone holds the history of release 1.1 (commit 31878cc). The stage rebuilds
  that release from its commit in ``build/eco/base``, with that commit's own
  scripts, and stops before any edit unless the routed DEF has the release's
  SHA-256 (028af9c8...0c0b at 4 threads). A shallow clone stops with a message that
  asks for the full history. Another start release is given on the make command
  line by ``ECO_BASE_RELEASE`` (its name in messages), ``ECO_BASE_COMMIT`` and
  ``ECO_BASE_DEF_SHA``.
- The patches change the function of registers and outputs only. Registers keep
  their names, and none is added or removed, so that the start and the new netlist
  pair register by register. A patch that adds a register needs the scan chain and
  the clock tree to take it, which the stage does not do.
- The constraints and the flow settings are those of the release.

2.2 Steps
---------

The stage runs these steps, each in a folder of its own under ``build/eco``.

1. Release 1.1 is rebuilt from its commit and checked against its DEF checksum.
2. ``rtl``, ``model``, ``tb``, ``sim`` and ``design.json`` are copied to
   ``build/eco/src`` and the patches of ``eco/`` applied in name order. The copy's
   ``design.json`` is pointed at the copy's own files.
3. The patched RTL is synthesized with the release's script and settings.
4. The release's netlist and the new one are compared register by register. Each
   register whose next state differs, and each output that differs, is an endpoint
   of the change set (``build/eco/points.txt``).
5. ``scripts/eco_change_set.py`` takes the fan-in cone of each endpoint in the new
   netlist, down to register outputs, input ports and constants, and writes it as
   cells to copy (``build/eco/change_set.tcl``). Gate and net names differ between
   the two netlists, so the cones are copied whole.
6. ``eco/layout.tcl`` edits a copy of the release's routed database, with objects
   found by name and query:

   - the cones are copied under the names ``eco_N`` and ``eco_net_N``. A cone input
     that is a port is taken after the port's buffer;
   - each endpoint's data pin moves to its new cone, and the gates that then drive
     nothing are removed, repeatedly;
   - each new cell is put at the mean of the pins that it connects, the fill within
     2 um and 0.6 um of that place is lifted, every start cell is locked, and the
     legaliser places the new cells alone;
   - repair of design rules and timing runs with every other net and every start
     cell that drives no touched net held (dont_touch);
   - lifted fill that no new cell covers goes back under its own name and place,
     and the gaps are filled with ``ECO_FILL_*`` cells;
   - the wires of every new and touched net are removed, the router's incremental
     global route runs, and the detailed router completes the wiring.

7. The flow's final report, extraction and GDS merge run on the result in the flow
   variant ``eco``, and its DEF and netlist are exported to ``build/eco/layout``.
8. ``scripts/eco_report.py`` compares the start DEF and the ECO DEF: cells added,
   removed, resized and moved (fill apart), nets rerouted, and slack at SS and FF
   before and after from the two final reports. It fails if a start cell moved,
   if the pins or supply nets differ, or if the logic cells removed are not those
   that the layout step swept.
9. ``scripts/eco_frozen.py`` writes the ``[frozen]`` table of the ECO's sign-off
   (``signoff/dfse_eco_frozen.toml``) from the cells that the layout step removed,
   each of which is excepted by name. The file is committed with the ECO. A
   missing list of removed cells, or a line that cannot be read, fails the step.

2.3 Sign-off
------------

The ECO layout has its own sign-off configuration, with the limits of the full
layout, the generated ``[frozen]`` table against the start release's routed DEF, the
new netlist as the synthesized one and the patched RTL as the design.
``make signoff`` runs it and then the own checks on the ECO layout (``eco-checks``:
floorplan with the pin plan, scan shift, SLVT share, clock tree and constant flops)
and ``eco-drc``. The latter runs the platform's DRC deck on the box of the new cells
in both layouts and fails on a rule that the ECO breaks and the start does not,
because the sign-off DRC draws its windows by content and may miss those of the new
cells. ``make eco-views`` builds and checks the views of the ECO layout and holds
their abstract's pins to those of release 1.1.
