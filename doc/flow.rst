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
``place``             floorplan, pins, power grid, scan swap, placement, stitch and spares
``gds``               clock tree, routing, power recovery, fill, final report and GDS
``eco``               an ECO on the routed layout of a start release (section 2)
``signoff``           the sign-off command on the layout of ``gds``, the release, with
                      the power window check, the whole workload's power and the own
                      checks
``signoff-eco``       the sign-off command on the ECO layout, then the ECO's own checks
``views``             hand-off views of the full layout (``eco-views`` for the ECO's)
====================  ===============================================================

Every step of the layout runs at ``NUM_CORES`` threads, 8 by default, and repeats
byte for byte at a given count. Release 1.5 was laid out at 8 threads, and releases
1.0 to 1.4 at 4, the default of their commits. The ECO's steps run at
``ECO_CORES`` threads, 8 by default, whatever ``NUM_CORES`` is.

2 ECO stage
===========

2.1 Use
-------

``make eco`` takes the RTL of ``rtl/``, with any patches of ``eco/`` applied, and
changes the routed layout of a start release to match it. The start release's RTL,
constraints and scripts come from its own commit, so the sources of the checkout can
hold the change itself. Release 1.2 was made this way from release 1.1, with the
change as patches, and release 1.3 holds that change in its sources. Release 1.4 was
made from release 1.3 in metal alone (section 2.4), with its change as the patches
of ``eco/``, which the sources hold since. Release 1.5 is a full layout of the
sources again and is the default start. With no patch in ``eco/`` the stage stops
once it finds the two netlists equal. The stage ends with the report
``build/eco/report.txt``.

The stage assumes the following.

- The clone holds the history of the start release, by default release 1.5
  (commit ade55e7). The stage rebuilds that release from its commit in
  ``build/eco/base``, with that commit's own scripts, and stops before any edit
  unless the routed DEF has the release's SHA-256 (a19f120a...e63e at 8 threads). A
  shallow clone stops with a message that asks for the full history. Another start
  release is given on the make command line by ``ECO_BASE_RELEASE`` (its name in
  messages), ``ECO_BASE_COMMIT``, ``ECO_BASE_DEF_SHA`` and ``ECO_CORES``, the
  thread count at which that release was laid out (4 for releases 1.0 to 1.4).
  Release 1.2 was made from release 1.1 (commit 31878cc, 028af9c8...0c0b) with the
  patches of commit 73ddb37, and release 1.4 from release 1.3 (commit f5e1b67,
  a8fbb84b...08e8).
- The patches change the function of registers and outputs only. Registers keep
  their names, apart from the reset value that synthesis writes into them, and none
  is added or removed, so that the start and the new netlist pair register by
  register. A patch that adds a register needs the scan chain and
  the clock tree to take it, which the stage does not do.
- The constraints and the flow settings are those of the release.

2.2 Steps
---------

The stage runs these steps, each in a folder of its own under ``build/eco``.

1. The start release is rebuilt from its commit and checked against its DEF checksum.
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
layout, a ``[frozen]`` table against the start release's routed DEF, the new
netlist as the synthesized one and the patched RTL as the design. In the metal-only
mode (``signoff/dfse_eco.toml``) the table keeps the base layers, the placement,
the ports, pins, pin order, outline and clock tree, and the layers M8, M9, V7 and
V8, and the goals hold cells added, removed, moved and resized to 0. In the
cell-adding mode (``signoff/dfse_eco_cells.toml``) the generated table excepts the
removed gates by name. ``make signoff-eco`` makes the ECO and runs its configuration,
then the own checks on the ECO layout (``eco-checks``: floorplan with the pin plan,
scan shift, SLVT share, clock tree, constant flops and the bank enables),
``eco-drc``, the mask comparison with its self-test (section 2.5) and, in the
metal-only mode, the spare tables. ``eco-drc`` runs the platform's DRC deck on the
box of the new or rewired cells in both layouts and fails on a rule that the ECO
breaks and the start does not, because the sign-off DRC draws its windows by
content and may miss those of the ECO. On release 1.4's box of 49 x 39 um each deck
run takes about 35 minutes. ``make eco-views`` builds and checks the views of the
ECO layout and holds their abstract's pins to those of the start release.

2.4 Metal-only mode
-------------------

With ``ECO_MODE=metal``, the default from release 1.4 on, the stage changes the
routed layout in metal alone. No cell is added, removed, moved or resized, fill
included, so the base layers of the start release stay as they are. The
cell-adding mode of section 2.2 stays available as ``ECO_MODE=cells``, in
``build/eco_cells`` with ``signoff/dfse_eco_cells.toml``. Steps 1 to 4 are those of
section 2.2, with one addition: synthesis names a register after its cell kind,
which holds its reset value, so a register whose reset value changes is first given
its start name (``scripts/eco_register_names.py``). The rest differ as follows.

1. ``scripts/eco_patch.py`` derives, for each changed register, the smallest patch:
   its new next state as a function of nets that the start release's routed netlist
   already has. Truth tables over the register's leaves (register outputs and input
   ports, at most 20) give the function of the new netlist's cone and of every net
   of the start netlist that lies within those leaves. The search tries an existing
   net, then one spare gate over existing nets, then two, with the nets of earlier
   patches reused.
2. The shapes come from the spare masters that the start layout holds, found by
   query, and their Liberty functions: INV, NAND2, NOR2, AND2 and OR2, where a
   larger cell with inputs paired or tied low may stand in (an AOI22 with its inputs
   paired is a NOR2, an AO22 with one pair tied is an AND2). The registers of the
   fastest clock are bound first. Each gate goes to the free spare nearest to the
   pins that it connects, and of the patches found the one with the least wire is
   taken, a gate counting as 10 um, with a patch that keeps the register's own data
   net preferred.
3. Each gate's inputs leave its cluster's tie net for their new nets, and its output
   drives the register's data pin or the next gate. A start gate that drives nothing
   once its register has moved keeps its place, its inputs go to the tie net of the
   nearest cluster so that it does not switch, and its output is left open.
4. The tie nets are dont_touch, which also bars moving a pin off them, so the
   attribute is lifted for the edit and set again. The stage then fails if any cell
   was added, removed, moved, resized or turned.
5. The wires of every net whose pins changed are removed, and the router's
   incremental global route and the detailed router complete them. Signals stay on
   M1 to M7, and the power straps on M8 and M9 with their vias and every other
   special net are not touched. Timing is judged at the final report, with no repair.
   A miss would be mended only by another spare, a spare buffer or rerouting, never
   by a new cell or a margin given away.
6. The final report, extraction and GDS merge run as in section 2.2. The report
   (``build/eco/report.txt``) must count no cell added, removed, moved or resized,
   and gives the rerouted wire by layer. The two GDS files are then compared layer by
   layer (section 2.5).

On release 1.3, release 1.4's change took 34 s on four threads: 19 registers, 30
spares, four replaced inverters and 58 nets (run r24).

2.5 Masks and spares
--------------------

``make eco-masks`` compares the start release's GDS with the ECO's, layer by layer
on the flattened top cell, so that a change inside a cell and a change of the top's
wiring both count. Each layer is reported with its name from the platform's layer
files, the polygons and area of its difference and the texts that differ, and the
layers whose polygons differ are listed as the masks that the ECO re-cuts
(``build/eco/masks.txt``). A layer whose texts alone differ is listed apart, because
texts are on no mask. With ``ECO_MASKS_ARGS=--metal-only`` a difference on any layer
below M1 fails. A missing or unreadable file, a file without exactly one top cell
and two top cells that differ in name or die box fail too.
``make eco-masks-self-test`` requires the damaged inputs of the next table to fail.
Release 1.2 against release 1.1 re-cuts 19 layers, 6 of them below M1, because that
ECO added cells. Release 1.3 against itself re-cuts none.

=================  ===========================================================
Input              Expected result
=================  ===========================================================
``not_gds``        a text file (``masks_not_gds.gds``), cannot be read
``truncated``      the start GDS cut after 1 MB, cannot be read
``tops``           a copy with an empty second top cell
``renamed``        a copy whose top cell is renamed
``die``            a copy whose die area is moved 1 um east
``shapes``         a copy without one M5 wire of the top and one active shape
                   of a cell, found as exactly those two layers, and failing
                   as not metal-only
=================  ===========================================================

``make eco-spare-table`` writes the ECO layout's spare tables
(``doc/spare_cells_eco.csv`` and ``doc/spare_cells_eco_status.csv``, section 3.5) and
prints the used and free spares by master for the integration notes. The tables are
committed with the ECO. ``make eco-check-spares`` writes them again from the ECO
layout and requires both to equal the committed ones, so a spare that the ECO takes
into use must be marked used. It then requires the damaged inputs of section 3.5,
made from the ECO layout, to fail.

3 Spare cells
=============

The full layout carries 29 clusters of spare cells, so that later ECOs can be made
in metal alone. They hold 464 spare cells and 29 tie cells, 493 cells in all, about
1% of the 46,500 standard cells of the routed block.

3.1 Contents
------------

Each cluster holds the cells of the next table, in the sizes and threshold flavours
that synthesis uses most in the netlist of the frozen RTL. Most are LVT, and the
inverter, NAND2 and NOR2 have an SLVT twin for critical paths. The kit has no mux
cell, and synthesis builds a 2:1 mux from an AO22 and an inverter, so the AO22 is
the spare mux.

=========================  =====  ==============================================
Cell                       Count  Use
=========================  =====  ==============================================
``INVx1_ASAP7_75t_L``      2      inverter
``INVx1_ASAP7_75t_SL``     1      inverter, SLVT
``INVx4_ASAP7_75t_SL``     1      inverter of more drive, SLVT
``BUFx2_ASAP7_75t_L``      1      buffer
``BUFx3_ASAP7_75t_L``      1      buffer of more drive
``NAND2x1_ASAP7_75t_L``    1      NAND
``NAND2x1_ASAP7_75t_SL``   1      NAND, SLVT
``NOR2x1_ASAP7_75t_L``     1      NOR
``NOR2x1_ASAP7_75t_SL``    1      NOR, SLVT
``AOI22x1_ASAP7_75t_L``    1      AND-OR-invert
``OAI21x1_ASAP7_75t_L``    1      OR-AND-invert
``OAI22x1_ASAP7_75t_L``    1      OR-AND-invert
``AO22x1_ASAP7_75t_L``     1      2:1 mux with a spare inverter
``SDFHx1_ASAP7_75t_L``     1      scan flop, as the scan swap makes them
``ICGx2_ASAP7_75t_L``      1      clock gate, as the RTL instantiates it
``TIELOx1_ASAP7_75t_L``    1      tie cell that holds the cluster's inputs low
=========================  =====  ==============================================

A cluster fills two rows, 3.618 um wide and 0.540 um tall (1.95 um2, 56.7 um2 for
all 29).

3.2 Placement
-------------

``flow/spare_cells.tcl`` makes the clusters after the first global placement. The
stitch hook sources it at its end, so the chains are complete before any spare flop
exists. The standard cells placed so far are counted in bins of about 20 um, 10
across the core and 6 up it. The bins are walked row by row, turning at each end,
and a bin gets a cluster each time the running share of placed cells passes the next
whole cluster. Dense bins so get more clusters, and bins of equal density get them
evenly spaced. The bins over the SRAMs hold few cells and get none.

Each cluster is placed as one block at the free place nearest to its bin's centre,
or to the centre of its share of the bin where a bin gets two. The block's west edge
is on the site grid and each row takes its cells in the row's orientation. A place
is free when it lies in a row, which the floorplan cuts around the SRAMs and their
halos, and clear of taps, other clusters, placement blockages (the keep-outs along
the SRAM pin faces) and the port fences. The clusters are fixed, so the later
placement, legalization, clock tree, repair and fill all work around them. Every
cluster of the current layout lies within 2.6 um of its target.

3.3 Connections
---------------

Every input of a cluster is tied to the cluster's own tie cell on the net
``spare_N_low``, the clock pins of the flop and the clock gate included, and every
output is left open. The cells are named ``spare_N_M`` after the cluster N and a
cell index M, and the tie cell ``spare_N_tie``.

The combinational cells, buffers, tie cells and tie nets are dont_touch, so that
repair and buffer removal leave them alone. The flop and the clock gate are left
free, because the tree builder stops on a dont_touch flop. Their tied clock keeps
them off the clock tree, and the flop is stitched into no chain.

3.4 Checks
----------

Three of the project's own checks name the spares, each with its reason, as the next
table gives. Nothing else is listed for them. The equivalence check proves the
placed netlist with its spares equal to the RTL unaided, and sign-off's structure
check passes them without an entry.

================================  ==============================================
Check                             Spares allowed
================================  ==============================================
floorplan and scan, scan shift    a scan flop or clock gate named ``spare_N_M``
                                  whose clock comes from a tie cell is on no chain
                                  and not on ``scan_en``. A flop so named on a real
                                  clock still fails (``floorplan_bad_spare.def``,
                                  ``scan_bad_spare.v`` in ``tests/cases``)
constant flops                    ``spare_*`` in an allowance file of its own,
                                  read only for netlists of the layout, since
                                  every input of a spare flop is tied low and
                                  synthesis never sees them
================================  ==============================================

3.5 Table
---------

``doc/spare_cells.csv`` gives each cluster's centre in um, its cells by master, the
number of them in use, and a total. ``doc/spare_cells_status.csv`` lists every spare
with its cluster, master, centre, its mark (used or free) and what uses it.
A spare is used when any input is off its cluster's tie net, some inputs still tied
or not, or when its output reaches another pin. A tie cell is used when its net
reaches a pin outside its cluster. Every spare of the full layout is free.

``make spare-table`` writes both tables from the routed DEF and the list of the
spares that the flow writes as it makes them (``3_1_spare_cells.txt`` among the
flow's results). The script fails on a missing DEF, on a line of the components or
nets that it cannot parse, and on a listed spare that the DEF lacks. The clusters
are fixed, so the placed DEF gives the same tables. ``--inventory rst`` (or ``csv``)
prints the cells, used and free spares by master.

``make check-spares``, part of ``make checks``, writes the tables again from the DEF
checked, requires each spare's mark in the committed list to match the layout and
both tables to equal the committed ones. It then requires the damaged inputs of the
next table to fail with their messages.

================  ==========================================================
Input             Expected failure
================  ==========================================================
``removed``       the DEF without its first spare lacks 1 of the 493 spares
``missing``       no DEF, missing DEF
``garbled``       a spare's line cut before its end, unparsed line
``taken``         input B of a free spare NAND moved to a logic net, the
                  spare is marked free and is used
``driving``       the output of a free spare inverter added to a logic net,
                  the spare is marked free and is used
``marked_used``   the committed list with its first free spare marked used,
                  the spare is marked used and is free
================  ==========================================================

4 Power in the flow
===================

Each of the ten macros is clocked through a clock gate of its own (specification,
section 8.3). ``flow/tree_prepare.tcl`` leaves each macro on its gate, which the
tree builder then treats as a sink and drives through a buffer of its own, and stops
the flow on a macro clock pin that no clock gate drives. Every macro clock pin is
repaired for hold with 18 ps of uncertainty, 10 ps more than sign-off's, because the
macros' timing views are typical only.

``SRAM_CLOCK_LEAD`` takes each macro's clock gate that many buffers higher in the
tree after it is built, so that the macros are clocked ahead of the registers that
feed them. It is 0. The next table gives the trials at the routed layout (run r19).

=====  =================  ===========  ======================  ===========
Lead   Hold buffers       Power (mW)   clk skew, SS (ps)       Verdict
=====  =================  ===========  ======================  ===========
0      2,559              64.14        25.0                    taken
1      2,445              64.16        40.3                    no gain
2      1,932              63.99        73.5                    over 60 ps
=====  =================  ===========  ======================  ===========

After the repair on the global routes, ``flow/global_route_report.tcl`` runs power
recovery on paths with slack, which downsizes cells or moves them to LVT while it
keeps ``POWER_RECOVERY_MARGIN`` (15 ps) of setup slack on the global routes. The
flow's own recovery step cannot be used, because it reports power without naming a
corner and stops with two corners loaded.
