===========================
Valparaiso-DFSE open items
===========================

Release 1.6 is signed off by run r38, with its record renewed. The points below are
open, rest on estimates, or are known weaknesses of the block, its flow and its
checks. Each gives, where they exist, the runs and the findings of the design review
that hold its evidence.

1 Power
=======

1.1 Steady-state power
----------------------

Power is judged in one schedule period of steady state, 2,400 to 3,424 ns of the
bench's workload, and over the whole workload, both against the goal of 65.0 mW.
Release 1.6 draws 62.15 and 57.60 mW (run r38), against release 1.5's 61.91 and
57.36 mW (run r30). The same window of the workload with seed 2 gives 62.12 mW on
release 1.6 and 61.89 mW on release 1.5 (run r39). Each window is one period of
one seed's workload, since the bench enables the ports only after its bring-up, so
two periods no longer fit after the first final decisions. Two seeds show the
spread of the samples alone, not of other traffic. Every figure is an estimate
(section 1.2).

1.2 Typical-only SRAM views
---------------------------

The static IR drop and power rest on the SRAMs' typical-only power views. In those
views each macro draws 1.345 pJ on each clock edge, and sign-off adds the detector
specification's 1.5 or 1.0 mW for each macro on top, so the macros carry 34.39 of
the 63.89 mW (run r20). Glitch power is not counted. Every figure of power and drop
is therefore an estimate.

Hold at the SRAM data inputs rests on their typical-only timing views. The flow
repairs those inputs with 10 ps more hold uncertainty than the sign-off
constraints.

1.3 SRAM clock gates
--------------------

Each SRAM has a clock gate of its own, open only in the cycles that access it
(detector specification, section 8.3). A gate held open changes no output, only
power, so the bench cannot see it. The bank enable check (``make
check-bank-enables``) holds every gate's enable and gated clock to the schedule in
every cycle, through and after each reset (DR-42, DR-49), and its self-test fails on
a pair's gates, the hi gates and a reorder gate held open. The sign-off mutants
leave such a gate among their survivors (section 5.2).

2 Function and interface
========================

2.1 Port enabled at its own sample
----------------------------------

Register revision 5 (release 1.6) closes DR-43 and DR-45. A port enabled or
restarted at the clk edge ``k`` of one of its own samples now processes that
sample from the start state, at each of the eight phases of ``k`` against its slot,
and a CTRL or RESTART write held across an APB reset takes effect once (interface
specification, sections 3.2 and 7.2). Runs ``enable``, ``apb`` and ``resets`` and the
model's own check cover both, and the new cases fail on release 1.5's RTL where
revision 5 changes the outcome (run r37). Two limits stay:

- Where ``k`` is the clk edge before ``c``, a request synchronizer that resolves a
  cycle late gives the second outcome of a held write. The simulation never
  resolves late, so the bench expects the first outcome there, and that late case
  is not simulated. At ``k`` equal to ``c`` the bench expects the second outcome
  alone.
- The held writes are judged at one pclk phase against clk for each fall time, and
  at pulses of 30 and 40 ns.

2.2 Survivor count
------------------

The survivor count rests on a reading of the plan's sizing rule. Taken literally,
with the first synthesis count against 48,000, it gives M = 9, which a 14-level
select would allow. M = 8 was kept on the basis of placed cells including the
SRAM-input hold buffers (DR-15, survivor count document, section 5). The first
synthesis count is that of run r01.

2.3 Select network flops
------------------------

Some flops of the select network hold equal, not constant, values (the parent bits
within one stage-3 key that can only be a survivor's own or 7), and stay. The
constant ones were removed for DR-24 (run r08).

2.4 STATUS read cycle
---------------------

The ports do not show which pclk cycle a STATUS read samples, so the bench checks
that a set wins over a clear in the same cycle only through the order of events.
The rule itself comes from DR-4 of the design review.

3 ECO stage
===========

3.1 Metal-only patches
----------------------

The metal-only ECO stage derives patches of at most two spare gates for each
changed register, over at most 20 leaves, from the shapes INV, NAND2, NOR2, AND2 and
OR2 that the spare masters can take, with inputs paired or tied. A change beyond
that needs a gate-level patch in ``eco/``, which the stage does not yet read. The
stage runs no repair, so timing misses would be mended by rerouting or spare buffers
by hand.

The gates were bound to the nearest spares. That cost the patched ``port_enable``
registers 146 ps of their 732 ps of setup slack, and the worst shift-mode path
62.8 ps (release history, section 5.3).

3.2 Registers and the cell-adding mode
--------------------------------------

The ECO stage serves changes that keep every register and its name. A patch that
adds or removes a register would need the scan chains and the clock tree to take
it, which the stage does not do (flow notes, section 2.1).

The committed frozen table of the cell-adding mode
(``signoff/dfse_eco_frozen.toml``) is that of its last run, release 1.4's change
made with new cells on release 1.3 (60 added, 34 removed), which was not released.

3.3 DRC of an ECO
-----------------

The drc check draws its windows by content and may miss those of an ECO. The
project's region check, which runs the platform's deck on the box of the new or
rewired cells in both layouts, stands in for them. The next table gives the ECOs on which
it stood in for the drawn windows.

=======  =========================================================  ============
Release  Region check                                               Runs
=======  =========================================================  ============
1.2      three of four windows                                      r15, r16
1.4      the box of the 30 spares and 19 registers, where the ECO   r24, r25
         adds 20 markers of two parallel-run rules that release
         1.3 breaks 4,138 times in the same box
=======  =========================================================  ============

The draws of seeds 1 to 40 were not repeated on release 1.4. The ECO stage's
metal-only mode was shown once on release 1.5's layout with a scratch change (run
r33), which was not released.

3.4 Spare cells
---------------

The spare flops and clock gates are not dont_touch, since the tree builder stops on
such a flop. They survive because no step of the flow removes an unloaded register
or clock gate, and ``make check-spares`` fails on a missing spare (flow notes,
sections 3.3 and 3.5).

The committed tables ``doc/spare_cells.csv`` (the full layout, every spare free) and
``doc/spare_cells_eco.csv`` (release 1.4, 31 cells used) hold while the placement
repeats. ``make spare-table`` and ``make eco-spare-table`` must be run again after a
change that moves the clusters or takes other spares.

4 Layout and sign-off checks
============================

4.1 DRC windows and LVS
-----------------------

The drc check runs on 52 of the die's 260 windows a run, and its deck passed on the
52 of seed 0 on the release 1.5 layout (run r30). Over seeds 1 to 40 it drew 204 of
the 260 windows on that layout (78.5%), read from the clips alone with no deck run
(run r32), against 202 on release 1.3 (run r21). On an earlier layout of the same
sources seed 1's deck ran to the end and found no violation outside the stock
rules. The 56 windows never drawn are mostly the east column, the macro interiors
and a few edge windows. ``runs/r32_drc_windows.txt`` lists them.

ASAP7 has no LVS deck, so lvs traces metal to the cells' pins and extracts no
device.

4.2 SLVT share
--------------

The SLVT share moves between 5% and 18% from one run of the repair to the next with
little change in slack (run r19). It is 9.5% in releases 1.3 and 1.4 and 6.5% in
release 1.5 (run r30), against the limit of 32%.

4.3 Scan input hold
-------------------

The layout flow repairs the scan inputs for hold against an input 25 ps earlier
than sign-off's, because their routed wires from the scan pins to far chain heads
gave up to 24 ps less hold than the global-route estimate (run r12). The value
holds for this layout's chains.

4.4 West pins
-------------

About a third of the west pins meet a supply via landing 2.3 um into the core, and
the router leaves them with a short jog (DR-27). Run r12 routed them with no routing
or DRC violation.

4.5 Hand-off views
------------------

The hand-off GDS holds the SRAMs as empty cells, since the kit ships no layout for
them. The timing models leave the 5% OCV on output delays to the level above. The
abstract obstructs the inside of the die on every layer in use, and leaves the pins
and the M9 straps clear. Run r11 gives these limits of the views.

4.6 Scan in equivalence
-----------------------

equiv and rtl compare the netlist with scan_en at 0 (runs r04 and r06). The scan
chains are checked by the project's own shift simulation, not by the sign-off
command.

4.7 Equivalence from any power-up
---------------------------------

The project's equivalence check of the placed netlist runs two jobs. One judges the
candidate from any power-up, and one from both resets held for eight rounds of
both clocks. The check's damaged copy swaps the gate behind ``pslverr`` for its
dual, found by query from the port, so it no longer moves with the netlist's order.
On release 1.6's netlist both jobs find that difference (exit 1, run r36), and the
job from any power-up finds it on release 1.5's netlist as well. It had left
release 1.5's former damage, the first AND2 (the gate of ``pready``), undecided
(run r35). The damage is one gate of the pclk domain, so it shows that each job
reaches an output, not that every fault is found. The job from reset does not
compare the eight rounds, so a netlist that needs a longer reset would pass it,
and only the job from any power-up would catch such a netlist.

5 Verification
==============

5.1 Bench runs and reset pulses
-------------------------------

The design check allows at most 12 bench runs, so the directed cases of releases
1.2 and 1.4 run inside the runs ``apb``, ``tags``, ``enable`` and ``resets`` rather
than in runs of their own.

A ``rst_n`` pulse shorter than the specified 30 ns is not shown to fail the bench
through the design. A scratch copy with the pulse cut to 5 and 8 ns passed, and at
3 ns it failed only on its own APB scheduling (DR-37, run r20).

Of the stopped clocks of the interface specification, section 7.4, only a
``rst_n`` pulse while clk is stopped is simulated, twice at the end of the run
``resets`` (run r42). The case must end its run, because some of the bench's edge
helpers count clk edges from time zero, and the run now ends at about 23,000 ns of
the watchdog's 24,000 ns. A tag error event still crossing when clk stops, an APB
reset or a CTRL write while clk is stopped, and a stopped pclk are not simulated.

5.2 Surviving mutants
---------------------

Some mutants survive and change nothing at the ports, by reasoning and not by proof
(run r09). The next table gives those of release 1.6 (run r41, seeds 2 and 3 in runs
of their own at ``e18d5f6``).

=============  ============================================================
Draw           Surviving mutants
=============  ============================================================
default        the enable of pair 1's hi clock gate stuck at 1, a reorder write
               enable stuck high during reads, a history bank access enable
               stuck high in merge reads, and a merge flag's clear
seeds 2 and 3  a merge flag's reset value, the history row valid's reset
               value, a removed duplicate's metric at 2043, a level compare
               that ignores the sign of a level that never occurs, a bank's
               decode access enable stuck high, and the configuration words
               loaded in every pclk cycle rather than at the launch
=============  ============================================================

Run r43 at ``bd63a43`` left the same survivors, but the hi gate held open at the
default draw, which the command set aside by its rule for macro pins that change
only while idle, without proof, and redrew. Seeds 2 and 3 left the same survivors
there. The survivors are of the kinds that release 1.5 left (run r30), but the last.
The configuration words are read in clk only while a request is outstanding, and the
APB master holds the address and write data of its access phase until the write
completes, after the copy has taken them, while CTRL changes only at a completing
edge. So loading them in every cycle changes nothing that a legal master can see.
The hi gate held open opens that macro's clock in merge reads, which costs power
that the bench does not measure. The bank enable check catches it, and its self-test
holds the hi gates open to keep that so. The draw of run r38 left the configuration
acknowledge with its reset term stuck at 1, which the bench then caught by expecting
the second outcome alone where a held write's edge ``k`` equals ``c`` (run r37).

5.3 Duplicate compare
---------------------

A fault in the duplicate compare that removes a survivor differing from one ahead
only by 0 against +2 in one pair of its oldest decision is not seen at the ports. In
800,000 model symbols a channel chosen for it changed the outputs only where 15 to
61% of the final decisions were already wrong. Two searches of 60,000 chunks of 64
symbols each (22.9 and 21.6 million symbols) found one wrong removal each and no
changed decision. No run record holds these model runs and searches.

The related fault that keeps an exact duplicate is caught at any seed by a directed
case (``tests/cases/duplicate_bit.txt``), and a fault entry of the sign-off
configuration keeps that so (runs r08, r16 and r20).

5.4 Internal reset assertion
----------------------------

The assertion that the internal resets change only at a clock edge reaches inside
the design, which the sign-off bench may not do. It therefore runs in the bench's own
build (``tb/run.sh``, in CI, on the sources of the release) and not in the sign-off
run.

5.5 Repeated test inputs
------------------------

The damage scripts of the spare table check, ``tests/cases/spare_driving.awk`` and
``tests/cases/spare_taken.awk``, repeat the reading of a DEF's components and nets.
They were left apart, because a shared script would need arguments for each damage
in the Makefile's table of damages, which reads worse than two short inputs.
