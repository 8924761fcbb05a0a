==============================
Valparaiso-DFSE design review
==============================

1 Findings
==========

The architecture plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each finding below came with a failing case, and the plan
was fixed before the RTL was written. The table gives each finding, its severity, the
fix and the test or run that covers it. Serious findings are marked S and minor ones
m. Findings DR-15 to DR-19 come from the second review, of the survivor count
after the first synthesis, by a reviewer who had only the requirements, the plan,
the first review and the survivor count document. Findings DR-20 to DR-23 come from
a third reading of the plan and the requirements, after the first sign-off, in
which cases were worked on paper and nothing was run. Each held for the design as
it stood and was fixed at its cause. Findings DR-24 and DR-25 come from a reading of
the signed-off layout of run r06 and its reports before hand-off. Findings DR-26 to
DR-33 come from a reading of the pin plan (specification, section 6.1) before the
pin script was written, by a reviewer who had only the requirements, the interface
specification, the floorplan and the plan, with the release 1.0 layout to query.
Findings DR-34 to DR-38 come from a reading of the register change of release 1.2
(interface specification, sections 6 to 8) before the RTL was changed, by a
reviewer who had the requirements, the interface specification and the
clock-crossing scheme, and who worked each case in a simulation of the whole block
with the change applied to a copy. Findings DR-39 to DR-42 come from a reading of
the history bank clock gates of release 1.3 (specification, section 8) before the
RTL was changed, by a reviewer who had the requirements, the specification, the
interface specification, the clock-tree scripts and the proposed change, and who
ran the bench and the clock tree on a copy with the change applied. Findings DR-43 to
DR-46 come from a reading of register revision 4 and the plan of the metal-only ECO
(interface specification, sections 6 to 8, and flow notes, section 2.4) before the
patch was written, by a reviewer who had the requirements, the interface
specification, the integration notes, the flow notes and the release 1.3 layout,
and who worked each case in a simulation of the whole block with the change
applied to a copy. The writer of the patched bench found the second half of DR-45. Findings
DR-47 to DR-49 come from a reading of the power plan of release 1.5 (specification,
section 8.2: the history's lo macro alone in merge reads and the reorder buffer with
two decisions a row) before the RTL was changed, by a reviewer who had the
specification, the bank map, the interface specification and the RTL of release
1.4, and who ran the bench and an extended bank enable check on a copy with both
measures applied. Findings DR-50 on come from a reading of register revision 5 and
its RTL fix before the RTL was changed, by a reviewer who had the requirements, the
specifications and the RTL of release 1.5, and who worked each case in a simulation
of the whole block with the fix applied to a copy.

.. list-table::
   :header-rows: 1
   :widths: 6 30 4 30 30

   * - Finding
     - Failing case
     - Sev.
     - Fix
     - Covered by
   * - DR-1
     - Four compare-exchange levels a stage take about 1,100 ps and the old stage 3
       about 1,200 ps at SS, against about 800 ps of logic.
     - S
     - At most three levels a stage, front end split over stages 1 to 3 with
       carry-save sums, 11-bit metric, SLVT first to the select network
       (specification, section 3).
     - Synthesis and placed timing at SS with the worst path of each recursion
       stage (runs record of the first placement).
   * - DR-2
     - M8 only at the 50 um bump pitch leaves the current in the thin M5 straps, for
       3.2 to 3.6% of static drop at 1.8 W/mm2.
     - S
     - M8 at 20 um or less per rail joined to M5 and M6 at every crossing, M9 at the
       bump pitch fed over each bump's area (specification, section 7).
     - The ir check of the first routed layout, with feed points at the bumps.
   * - DR-3
     - A first count of 42,800 cells or less at M = 8 makes M = 9 nearest 48,000,
       which needs three macros a bank and a longer north row than the core.
     - S
     - Any M other than 8 is an architecture change, derived and reviewed again
       before RTL freeze.
     - Runs record of the first synthesis count and the survivor count document.
   * - DR-4
     - A reset of one domain alone leaves the core's configuration copy and the
       sticky status out of step with the APB registers.
     - S
     - The core's configuration copy is reset by ``presetn`` through its own
       synchronizer, sticky bits live in the pclk domain and are set by event
       pulses, a set wins over a clear (interface, sections 6 and 7).
     - Bench runs resetting each domain alone in mid-traffic after two
       configuration writes and a status event.
   * - DR-5
     - At M = 12 survivors 8 to 11 start equal to survivors 0 to 3 and the list
       settles into twin pairs for good.
     - S
     - Survivors 8 to M-1 start at the saturated metric (specification, section
       2.7).
     - Reference model test at M = 6, 8 and 12: survivors distinct after the first
       symbol.
   * - DR-6
     - A write in the first pclk cycle after ``presetn`` completes while the
       registers are still in reset, and early samples after ``rst_n`` are dropped.
     - m
     - ``pready`` low until the synchronized release, first accepted edges stated
       (interface, section 7).
     - Bench accesses at the first accepted edge and one cycle before.
   * - DR-7
     - The coefficient file's clock gates open only on a write, so its synchronous
       reset never acts.
     - m
     - The reset forces the gates open and clears the file (interface, section 4).
     - Four-state reset simulation and a bench run after ``rst_n`` with no
       coefficient write.
   * - DR-8
     - Taps read at different stages made an update reach them at different
       samples, and an update during idle slots was missed.
     - m
     - The three taps are read together once per pass, and the first sample that
       uses an update is stated (interface, section 4).
     - Bench run with updates meeting the port's sample and its idle slots.
   * - DR-9
     - A bad tag on the first valid sample aligns the slot counter wrongly and
       silences every port until ``rst_n``.
     - m
     - The next valid sample confirms the alignment, and a mismatch realigns
       (interface, section 3.1).
     - Bench run with a bad first tag.
   * - DR-10
     - A port disabled and enabled again resumes from stale survivors.
     - m
     - The start state is loaded at the port's next processed sample after enable
       or restart (specification, section 2.7).
     - Bench run that disables, enables and restarts a port in mid-traffic.
   * - DR-11
     - Stitching by location can end chain 8 on a synchronizer's first stage.
     - m
     - The stitch keeps first stages off chain ends.
     - The floorplan and scan check in CI and the crossings check.
   * - DR-12
     - The cell estimate left out SRAM-input hold buffers and scan and repair
       growth.
     - m
     - Carried in the estimate.
     - Synthesized and placed counts in the runs table.
   * - DR-13
     - A fixed east boundary at 0.45 of the width left the north row 0 to 3 um of
       margin.
     - m
     - The floorplan script places the rows from their computed length.
     - The floorplan check in CI.
   * - DR-14
     - A 25 fF SRAM clock pin on a shared leaf buffer raises the clock slew at TT
       to 85 to 90 ps, against 60 ps.
     - m
     - Each SRAM gets its own leaf buffer.
     - The clocks check after the first clock tree.
   * - DR-15
     - Read literally, the sizing rule compares the first synthesis count (41,403
       cells) with 48,000 and gives M = 9, and a bitonic select keeping best 9 of
       36 unsorted but for survivor 0 fits the ring's 14 levels, so M = 9 can be
       built.
     - S
     - The rule is taken on the basis that the requirements and the plan's own
       estimate use, placed cells including the hold buffers at the SRAM inputs,
       on which M = 8 is nearest. The 14-level set select is recorded as the
       option above M = 8 (survivor count, sections 4 and 5).
     - Runs record of the first synthesis count, and the routed cell count.
   * - DR-16
     - The derivation of three macros a bank required 0.3 of the core west of the
       rows, a rule that no document states, and misread a 61% density as a spill.
     - m
     - The floorplan at M = 9 is derived again with the reorder macros placed
       freely in the middle band (survivor count, section 4).
     - Survivor count document.
   * - DR-17
     - The stage budget used 295 ps a level, which for three levels gives -30 ps
       and contradicts the placed slack of stage 4.
     - m
     - The path and its delay per level (about 268 ps placed) are named from the
       placed stage report.
     - Runs record of the first placement.
   * - DR-18
     - The traceback select's margins at M = 9 used a plain flop's setup in place
       of the scan flop's.
     - m
     - Margins restated with both, still above 400 ps.
     - Survivor count document.
   * - DR-19
     - The count at M = 9 was pulled down by a worse network than the best one
       found.
     - m
     - The rule is applied with the best network.
     - Survivor count document.
   * - DR-20
     - Eight survivors share one state and the three newest decisions, differing
       only in older ones, with metrics 0 to 0.7 squared level steps. A noise
       burst makes a wrong branch 1.0 cheaper than the sent one, so the eight
       wrong copies take every place and the sent path is lost for good.
     - S
     - A survivor that repeats the state and decisions of a survivor ahead is
       removed at stage 1 by taking the saturated metric (specification, section
       2.5), in the model and the RTL.
     - Model test ``duplicates`` at M = 6, 8 and 12, against the sent symbols
       with and without the rule. Bench run ``duplicates`` on a searched case,
       against the sent symbols.
   * - DR-21
     - ``presetn`` falls a few ps before a clk edge. The synchronizer output falls
       at once and reaches the D inputs of synchronous-reset flops and the clock
       gate enables inside their setup window, so configuration bits clear in
       different cycles or go metastable while the core runs.
     - S
     - Two plain flops follow each reset synchronizer, and every synchronous reset
       and clock gate enable comes from the second (specification, section 5).
       The interface gives the new reset edges.
     - Bench assertion that the three internal resets change only at a rising
       edge of their clock, with resets falling close to edges in mid-traffic.
   * - DR-22
     - A port restarts when the sent path is in state 5. The row of the start
       sample holds parent 5 as an index into the start state, and the traceback
       takes it into the row before as old survivor 5, an unrelated path, whose
       decisions leave as valid.
     - S
     - The row of a start sample holds parent 0 in every entry, so the older
       symbols are traced from the best survivor before the start (specification,
       section 2.8).
     - Model test ``restarts`` and bench run ``enable``, noise-free, every final
       decision against the sent symbol across a restart and a disable and
       enable in mid-block.
   * - DR-23
     - The plan gives samples and taps only as bytes, so an equalizer that scales
       a level step to 48 LSBs, or a tap as a fraction of 128, disagrees with the
       detector while model, RTL and bench agree.
     - m
     - The level step (32 LSBs), the tap scale (sample LSBs for a level of +1) and
       the sign of the feedback are stated at the interface (interface, section 1;
       specification, section 2.1).
     - Bench run built from the stated scale, checked against the sent symbols.
   * - DR-24
     - 61 flops of the select network's stage 3 have a constant D input in the
       synthesized netlist. They hold index bits that are fixed by the key's place
       in the network, and stand only because synthesis keeps every register.
       Stages 4 to 7 hold 52 more such bits, which synthesis could not see.
     - m
     - Each stage of the select network registers only the key bits that vary and
       rebuilds the fixed ones as constants. The netlist is queried for flops
       whose next state is constant or their own, and only the three reset
       synchronizer first stages, which sample a constant 1 by design, are
       allowed.
     - Constant-flop check on the synthesized netlist in CI and on the routed
       netlist at sign-off. Model test, bench and equivalence unchanged.
   * - DR-25
     - The static drop of VDD is 2.80% against the 3% limit, while the power
       check leaves glitch power out. Its worst point lies in the south-east,
       23 um from the nearest VDD bump, on a drop that rises evenly from the west:
       each rail's current crosses the 50 um between its M9 straps in M8 straps
       of 1.6 um every 16.2 um.
     - m
     - M8 straps 1.92 um wide every 8.1 um per rail (specification, section 7).
     - Static drop at sign-off.
   * - DR-26
     - The plan put 12 APB pins (``pwdata[28:31]``, ``paddr[0:7]``) inside the clk
       window of 71.65 to 75.65 um, 35 other south pins east of 69.65 um and seven
       scan pins west of 4.0 um.
     - S
     - clk stands alone in its window, and every other south pin lies between 4.0
       and 69.65 um (specification, section 6.1).
     - Floorplan check of the pins against the plan, and the plan's own build
       check of spans.
   * - DR-27
     - The supply vias of the M5 straps land on M4 at every rail, 2.3 um into the
       core. 30 of the 90 west pins and 2 of the 16 east pins lie on a track within
       0.048 um of a landing, such as ``coef_data[17]`` at 58.860 um, so they
       cannot leave straight on M4.
     - m
     - None in the plan: no regular pitch misses rails every 0.27 um. The router
       leaves those pins with a jog in the 2.2 um before the first landing, as
       the specification now states.
     - Routed layout with no router or DRC violation, and the abstract check that
       no obstruction lies on a pin's way out.
   * - DR-28
     - With 1 um margins the coefficient fence overlapped the tentative-decision
       fence by 0.08 um, and that fence the sample fence, while the fence script
       used 0.8 um.
     - m
     - Margins of 0.8 um in the script and the specification, and interfaces six
       pitches apart.
     - Fence report of the placement step (no overlap).
   * - DR-29
     - The plan promised a fence for each of seven interfaces, but the APB address,
       write data and controls meet no register within one gate, so the fence
       script would stop on them.
     - m
     - Fences for the five interfaces with port registers only, as the
       specification states.
     - Placement step runs, with the five fences reported.
   * - DR-30
     - Two centroids of the plan's table did not reproduce from the release 1.0
       layout: tentative decisions (119.6, 64.8) um, not (96, 73), and samples
       (97.9, 68.2) um, not (80, 74). By the plan's own rule the tentative
       decisions then come before the coefficients.
     - m
     - Centroids from ``make port-distances``, and the west order tentative
       decisions, coefficients, samples.
     - ``make port-distances`` on the release 1.0 layout gives the table's figures.
   * - DR-31
     - The chains are stitched in eight strips from west to east, so scan pins at
       the far west end lengthen the eastern chains' wires by about 60 um (chain 7
       tail 187 um from its pin). The chains were also stitched before the fences
       existed, so about 120 port registers were later moved up to 170 um from
       their chain neighbours.
     - m
     - Scan pins at 46.2 to 49.4 um, nearer the middle of the die's width, and the
       fences made before the first global placement, so that the stitch sees the
       port registers in their places.
     - Scan shift check and the floorplan check's chains, and the wire length of
       the routed layout.
   * - DR-32
     - The plan's strap clearance of 0.06 um is below the M5 spacing of 0.072 um,
       so a track such as 62.076 um would have passed it.
     - m
     - The pin script keeps the layer's spacing to every strap, read from the
       technology.
     - Pin script stops on a pin within spacing of a strap.
   * - DR-33
     - The fences ran from the core edge, so the port buffers, which join no
       fence, were pushed out past them and the wire doubled back. The claim that
       every port register lies within about 6 um of its pin does not follow from
       the fence.
     - m
     - Fences start 1 um inside the core edge, leaving a lane for the port
       buffers, and the distance is measured, not claimed.
     - ``make port-distances`` on the routed layout, worst and mean for each
       group.

   * - DR-34
     - Events held through the APB reset cross in two handshakes. Those raised
       after the first was launched set STATUS at ``f+10``, not ``f+4``, so a
       RESTART write of 0x24 set up at ``f+5`` leaves STATUS at 0x20.
     - S
     - The specification gives both edges and what a RESTART write set up at
       ``f+4``, ``f+5`` to ``f+10`` and ``f+11`` clears (interface, section 7.2).
     - Bench run ``tags``, case ``restart_resets``: two events held through the
       APB reset, STATUS read at ``f+5`` and ``f+11``, and RESTART writes set up
       at ``f-2``, ``f+3``, ``f+4``, ``f+5``, ``f+10`` and ``f+11``.
   * - DR-35
     - Reading STATUS once the RESTART write completes and clearing what it holds
       leaves a tag error raised 16 ns before the write's setup phase, which
       reaches STATUS two edges after the completion behind a busy handshake.
     - S
     - The 12-cycle bound counts from the clk edge that captures the slot, and
       software keeps the port's slots idle for 12 pclk cycles before it sets up
       the RESTART write (interface, section 6).
     - Bench run ``apb``, case ``restart_clear``: the port idle for 12 pclk
       cycles while another port keeps the event handshake busy, then RESTART,
       then a STATUS read that holds only the later event.
   * - DR-36
     - The order-free rule covered events from slots captured after the setup
       edge ``P``, which the RTL always keeps, so a bench written from it could not
       tell a clear at completion from one at ``P``.
     - m
     - The outcome is given by the edge that captured the event's slot: kept at
       ``P`` or later, cleared more than 12 pclk cycles before ``P``, free between
       (interface, section 6).
     - Bench run ``apb``, case ``restart_clear``: six sweeps of tag errors from
       about 300 ns before ``P`` to 60 ns after it, the first slot after ``P``
       among them, which must be kept.
   * - DR-37
     - A ``rst_n`` pulse of 1 to 9 ns loses a tag error raised after the core
       reset ends, and a ``presetn`` pulse of 3 to 25 ns during a RESTART
       handshake lets the core's copy take the old CTRL value back. This predates
       release 1.2.
     - m
     - Each reset is held low for at least 30 ns (interface, section 7.3).
     - Bench run ``resets``, case ``reset_pulses``: each reset alone for exactly
       30 ns in mid-traffic, with an event or a RESTART handshake in flight and
       an access in the first cycle after it ends.
   * - DR-38
     - A RESTART write set up just before ``rst_n`` rises reaches clk after the
       port's first sample, so the port takes the start state twice, against
       "its restart has no further effect".
     - m
     - Only a RESTART write that completes while ``rst_n`` is low has no further
       effect, and one that completes after restarts the port again (interface,
       section 7.1).
     - Bench run ``tags``, case ``restart_resets``: a RESTART write completing
       while ``rst_n`` is low and one set up at the last pclk edge before it
       rises, with decisions against the model.

   * - DR-39
     - The clock-tree scripts took every SRAM clock pin off its net and hung it on
       a leaf of the ungated tree, so with the gates added the four gate outputs
       drove no load and every history macro was clocked on every cycle.
     - S
     - The scripts leave a macro whose clock comes from a clock gate on that gate,
       take off only the reorder macros' pins, and count both kinds.
     - The history macros' power on the workload in the power run, and the macro
       sinks behind the gates in the clock-tree report.
   * - DR-40
     - One ICGx2 driving both 25 fF macro clock pins gives about 200 ps of clock
       slew at TT against 60 ps, and clocks the macros one gate late, which costs
       about 50 ps of hold at their inputs.
     - S
     - The tree builder puts a buffer behind each gate, and the flow takes the
       gates' clock from higher in the tree (specification, section 8.3).
     - Sign-off clocks (slew at TT) and hold at FF on the routed layout, the
       project's clock-tree check, and the hold-buffer count.
   * - DR-41
     - The saving of 5.4 mW holds in steady state only. On the 3,271-cycle
       workload the pairs idle for 36.5% of the cycles, since nothing is read
       before the third period, so the measured saving is about 7.9 mW.
     - m
     - Both figures are given (specification, section 8.3).
     - The power run before and after the gates.
   * - DR-42
     - The gate is not closed from the first clock edge in reset. After power-up
       its clock is unknown up to the fifth edge, and after ``rst_n`` falls at
       edge ``d`` it passes accesses up to ``d+3``.
     - m
     - The specification gives those edges (section 8.3). The function does not
       change, because no row is read before it is written again.
     - The four-state reset check on RTL and netlist, the bench run ``resets``,
       and the bank enable check on every bench run.
   * - DR-43
     - A CTRL write that enables port ``s``, or a RESTART of ``s``, reaches the
       core's copy at the clk edge ``k`` that captures a sample of ``s``. That sample
       is processed from the survivors held since ``s`` was disabled, and a
       restarted port's as before the restart, not from the start state. After an
       APB reset under traffic every re-enabled port meets this once in eight.
     - S
     - Register revision 5 applies the value to the slots captured at edge ``k``
       and later, so the port's first processed sample at or after ``k`` is
       extended from the start state at every one of the eight phases of ``k``
       against its slot, and no sample is processed from the survivors held
       before (interface specification, section 3.2). The port's slots may stay
       valid during the write. Revision 4 had only stated the outcome at ``k``,
       because a fix was no metal-only change.
     - Bench run ``enable``: CTRL and RESTART taken at each of the eight phases
       of ``k`` against the port's slot, with every slot valid, against the
       model. Bench run ``apb``: the first CTRL write after an APB reset with
       every slot valid. The model's own check of the rule at M = 6, 8 and 12.
   * - DR-44
     - The first CTRL write after an APB reset, set up at ``f`` to ``f+3``,
       launches its handshake at ``f+4``, so its ports are enabled two to three clk
       cycles later and it completes at ``f+8``, not at its completing edge as the
       draft said.
     - m
     - The interface specification gives the launch, the enable edge and the
       completion (sections 7.2 and 8).
     - Bench run ``apb``: CTRL writes set up at ``f`` to ``f+4`` after an APB reset,
       every slot valid. Bench run ``tags``: CTRL writes set up at ``f+3``, ``f+4``
       and ``f+10`` against the held-event handshakes.
   * - DR-45
     - A CTRL or RESTART write whose access phase is held across the APB reset
       keeps its ready state and completes without a new handshake, at ``f+4``, or
       at ``f+8`` where edge ``c`` comes before the first pclk edge after its
       launch. Its value reaches clk through a handshake launched at ``f+4``, and a
       RESTART can reach clk twice.
     - m
     - Register revision 5 makes a held write take effect once (interface
       specification, section 7.2). Where edge ``k`` of its handshake comes
       before edge ``c``, it completes at ``f+4`` with no new handshake, and CTRL
       and the copy keep their reset values. Otherwise the copy's reset drops
       the value, a new handshake is launched at ``f+4`` and the write completes
       at ``f+8``.
     - Bench run ``resets``: CTRL and RESTART writes held across ``presetn``
       pulses of 30 ns and more, falling before the launch, between the launch
       and ``k``, between ``k`` and the acknowledge's arrival and at the
       completing edge, with the port's restarts and CTRL counted. Bench run
       ``apb`` and the model's own check at M = 6, 8 and 12.
   * - DR-46
     - The ECO configuration kept the cell-adding mode's goal of at most 470 cells
       added and had none on removed cells, so a metal-mode layout that adds or
       removes cells would pass.
     - m
     - The metal-only configuration keeps ``base_layers`` and ``placement`` and
       holds cells added, removed, moved and resized to 0. The mask comparison
       fails on any layer below M1 in metal mode.
     - The sign-off record of release 1.4 and ``make eco-masks``.
   * - DR-47
     - The plan said that no register is added. The hi macro's chip enable needs a
       register of its own in each pair, because no bank register tells a merge
       read from a decode read: bank 1 at cycle 0 of period 2 (merge) and bank 0 at
       cycle 112 of period 2 (decode, start survivor 0) present the same enable,
       write, load and start, yet the hi macro is read only in the second. With
       the reorder buffer's 117 holding registers the scan chains grow by 121
       flops.
     - m
     - The specification counts one enable register a pair and the reorder
       buffer's holding registers, and states that no register is behind a
       gated clock (sections 7 and 8.2).
     - The scan shift check on the new layout, with the chain lengths of the
       stitch.
   * - DR-48
     - The cost of the reorder buffer's measure was undercounted. Synthesis of the
       reorder buffer alone grows from 213 cells (68 flops) to 606 (185 flops). The
       new flops' clock pins alone draw 0.15 mW, and a write-data register that
       loads every cycle toggles the macros' data pins in cycles that do not
       write, about 0.085 mW more. The measure then saves about 2.35 mW, not 2.5.
     - m
     - The write data loads only in the cycles that write a row. The
       specification gives the cost as about 400 cells and 0.3 mW (section 8.2).
     - The steady-state power check with its breakdown by unit, and the cell count
       of synthesis.
   * - DR-49
     - A check of the enables alone cannot see a measure that is silently lost.
       With a reorder gate's test input tied high, or each hi enable equal to its
       pair's, every bench run and the bank enable check of release 1.4 pass. The
       reorder gates, like the pairs, pass accesses up to ``d+3`` after a core
       reset, so a check that wants them closed at once fails in runs ``resets``,
       ``tags`` and ``coef``.
     - m
     - The bank enable check holds the enable and the gated clock of all ten
       gates to the schedule, closed from ``d+4`` of each core reset, and its
       self-test holds a hi gate, a reorder gate and every gate's test input
       open.
     - ``make check-bank-enables`` and its self-test over every bench run, and
       the sign-off fault list.
   * - DR-50
     - The table of requests that meet still says that a CTRL or RESTART write
       applies to the port's samples captured after edge ``k``, against
       section 3.2 and the two rows below it. A CTRL write from 0x00 to 0xFF
       that reaches the copy at the edge capturing port 0's sample has that
       sample processed from the start state, which the row excludes.
     - m
     - The row of the interface specification, section 8, reads "captured at
       edge ``k`` and later".
     - Bench run ``enable``, with the port's sample captured at ``k`` itself.

2 Results of the covering tests and runs
========================================

The next table gives the outcome of each finding's test or run, with the run record
that holds it.

=======  ==========================================================================
Finding  Outcome
=======  ==========================================================================
DR-1     Placed worst slack of the eight stages +58.0 to +81.5 ps at SS (run r02),
         and +45.7 ps at sign-off on the routed layout (run r04).
DR-2     Static IR drop 2.98% against 3% at sign-off, fed at the bumps (run r04).
DR-3     First count 41,403 cells; M stays 8 on the placed-cell basis (run r01,
         survivor count document).
DR-4     Bench run ``resets`` passes, with each reset alone in mid-traffic.
DR-5     Reference model test passes at M = 6, 8 and 12.
DR-6     Bench runs ``resets`` and ``apb`` pass, with accesses at the first accepted
         edge and one cycle before.
DR-7     Four-state reset check passes on the RTL and the synthesized netlist, and
         bench run ``coef`` finds zero taps after the core reset.
DR-8     Bench run ``coef`` passes, with updates two edges before to two edges after
         each port's sample and during idle slots.
DR-9     Bench run ``tags`` passes, with a bad first tag after reset.
DR-10    Bench run ``enable`` passes, with disable, enable and restart in mid-traffic.
DR-11    Scan check and floorplan check pass, and the crossings check passes on the
         routed netlist (run r04).
DR-12    Counts in the runs table: 41,403 synthesized, 45,472 routed.
DR-13    Floorplan check passes in CI, with the rows placed from their length.
DR-14    Clock slew 41.0 ps at TT against 60 ps at sign-off (run r04).
DR-15    See DR-3.
DR-20    Model test: the burst is decided right with duplicates removed and wrong
         without, at M = 6, 8 and 12. Bench run ``duplicates``: 0 of 160 final
         decisions differ from the sent symbols, against 11 on the previous RTL.
         In the model's noise run at M = 8, 0 final errors with removal and 26
         without.
DR-21    The bench's reset-net assertion fired on the previous synchronizer
         (``rst_core_n`` fell 1.0 ns after the last clk edge) and passes now, with
         resets falling 3 ps either side of edges. Runs ``resets`` and ``apb``
         check the new edges.
DR-22    Model test ``restarts``: 0 final errors, against 1 to 3 with the previous
         parent rule. Bench run ``enable``: 0 final decisions differ from the sent
         symbols across a restart and three disable and enable gaps, against 5 on
         the previous RTL.
DR-23    Bench run ``scale``: 0 of 1,081 final decisions differ from the sent
         symbols. Scratch copies that program the taps at twice or half the
         channel's value fail it at once.
DR-24    113 flops removed. Synthesized cells 42,513 to 41,965, placed cells
         47,083 to 46,833, setup at SS +27.7 to +34.3 ps and hold at FF +9.0 to
         +8.3 ps (runs r06 and r08). The check finds 3 allowed flops and no other.
DR-25    Static drop 2.80% to 1.47% on VDD and 2.33% to 1.45% on VSS, with no
         routing or DRC violation (runs r06 and r08).
DR-26    ``clk`` alone at 73.500 um in its window, every other south pin between
         46.188 and 68.652 um. The floorplan check holds every pin to the plan and
         fails on a copy with two bits swapped (run r12).
DR-27    The router left every west and east pin with no routing or DRC violation
         (run r12). The jogs stay, as the specification states.
DR-28    Fences of the placement step (run r12): tentative decisions 45.244 to
         53.372 um, coefficients 54.076 to 71.036 um, samples 71.740 to 87.548 um
         on the west edge, with gaps of 0.70 um between them.
DR-29    Five fences with 38, 16, 36, 16 and 32 port registers (run r12).
DR-30    ``make port-distances`` on the release 1.0 layout gives the table's
         centroids: tentative decisions (119.6, 64.8), coefficients (176.7, 66.2)
         and samples (97.9, 68.2) um.
DR-31    Nine chains of 897 to 898 and 75 flops shift (scan shift check, run r12).
         Wire length 302,362 to 298,407 um; scan outputs worst 127.0 um and mean
         49.2 um from their last flop, against 129.8 and 54.0 um (runs r08 and r12).
DR-32    The pin script reads the M5 spacing and width from the technology and
         placed every pin (run r12).
DR-33    Port registers of the fenced interfaces at most 20.6 um from their pins,
         against 186.6 um; over all port registers worst 127.0 and mean 14.1 um,
         against 210.6 and 82.5 um (runs r08 and r12).
DR-34    Bench run ``tags`` passes on the RTL of release 1.2: STATUS read at ``f+5``
         holds the first handshake's bits and at ``f+11`` both, a RESTART write set
         up at ``f+4`` or ``f+10`` leaves the meeting bits set, one at ``f+5`` clears
         the first handshake's and one at ``f+11`` both (run r16).
DR-35    Bench run ``apb`` passes: with the port idle for 12 pclk cycles and the
         handshake kept busy by another port, the stale error is cleared and the
         later one kept (run r16).
DR-36    Bench run ``apb`` passes, with six sweeps of tag errors from about 300 ns
         before ``P`` to 60 ns after it. The sign-off fault that clears at the
         completing edge instead fails that run (run r16).
DR-37    Bench run ``resets`` passes with each reset low for 30 ns. A scratch run
         with ``presetn`` low for 3 to 8 ns fails it. A scratch copy of the bench
         with the ``rst_n`` pulse cut to 3, 5 and 8 ns passed at 5 and 8 ns (seeds 2
         and 12), and at 3 ns failed only because its APB access came too late to
         be scheduled, so a short ``rst_n`` pulse is still not shown to fail
         through the design (run r20).
DR-38    Bench run ``tags`` passes: decisions after a RESTART write that completes
         while ``rst_n`` is low equal the model's without a further restart, and
         one set up at the last pclk edge before the rise restarts the port again
         (run r16).
DR-39    The history macros draw 14.73 mW on the workload against 22.59 mW, and
         the block 63.89 mW against the goal of 65.0 mW, which the sign-off run
         holds (runs r19 and r20). With the gates bypassed the goal would fail.
DR-40    Clock slew 42.3 ps at TT, hold +7.1 ps at FF, and clk skew 24.8 ps at SS
         over all sinks in the project's clock tree check, with 2,267 hold buffers
         against 2,523 (run r20). The macro clock pins lie 1 to 19 ps after the
         registers' mean arrival at SS (run r19).
DR-41    On the workload the gates saved 8.2 mW (run r19). The specification gives
         5.4 mW for steady state.
DR-42    The four-state reset check and bench run ``resets`` pass on RTL and
         netlist with the gates (run r20). The bank enable check passes in all 12
         bench runs, with every gate closed from edge ``d+4`` of each core reset
         and open exactly at the scheduled accesses after it. A copy with one
         pair's enable held high passes every bench run in the four-state
         simulator and fails that check.
DR-43    Revision 4: runs ``enable`` and ``apb`` passed on the patched sources (run
         r25). Revision 5: runs ``enable`` and ``apb`` pass with an enable and a
         RESTART at each of the eight phases of ``k`` and the first CTRL write
         after an APB reset, every slot valid, each start checked against copies
         of the model from the held survivors and from a second start. On
         release 1.5's RTL the phase 0 cases fail. The model's own check passes
         at M = 6, 8 and 12 (run r37).
DR-44    Run ``apb`` passes: writes set up at ``f`` to ``f+3`` complete at ``f+8`` and
         the one at ``f+4`` at ``f+9``, and the copy takes each at the third clk edge
         after the launch (run r25).
DR-45    Revision 4: the writes held across pulses falling 12 and 17 ns after the
         launch completed at ``f+4``, and those falling 2 and 7 ns after it at
         ``f+8`` (run r25). Revision 5: run ``resets`` passes with CTRL and
         RESTART held across 30 and 40 ns pulses falling from 25 ns before the
         access edge to 35 ns after it, each taking effect once, with its
         completion at ``f+4`` or ``f+8`` and CTRL read back. On release 1.5's
         RTL the held RESTART completes at ``f+8`` where ``f+4`` is due (run r37).
DR-46    Frozen passes 11 of 11 with ``base_layers`` and M8, M9, V7 and V8, and the
         goals hold 0 cells added, removed, moved and resized (run r25). The
         masks differ on M2 to M7 and V1 to V6 alone (run r24).
DR-47    The scan shift check passes on release 1.5's layout with chains of 914
         and 915 flops, the enable registers and the reorder buffer's holding
         registers among them (run r30).
DR-48    The reorder buffer loads its write data only in the cycles that write
         a row, and the steady-state breakdown gives the registers by unit (runs
         r29 and r30).
DR-49    ``make check-bank-enables`` holds all ten gates in every bench run, and
         its self-test fails on a pair's gates, the hi gates and a reorder gate
         held open (run r30).
DR-50    Run ``enable`` passes with the port's sample captured at ``k`` itself
         extended from the start state at phase 0, and fails there on release
         1.5's RTL (run r37).
=======  ==========================================================================
