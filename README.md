# Valparaiso-DFSE

Valparaiso-DFSE is the M-algorithm decision-feedback sequence detector of an octal
long-reach 1000BASE-T PHY. One block serves all eight ports. It takes equalized
samples from the equalizer on its west side, one port per cycle, keeps the best 8
survivors of each port's trellis-coded sequence, and delivers final 4D decisions to
the PCS on its east side exactly 896 cycles after each sample, with a tentative
decision back to the equalizer after 10 cycles. It is closed flat in ASAP7 at
1.0 GHz with ten SRAM macros of the new release: eight 256x64 history macros in four
bank pairs and two 256x32 reorder macros.

![Routed layout](runs/routed.png)

The picture shows the routed block of release 1.3 (run r20). The recursion sits in
the west and center, and the two macro rows lie on the north and south edges in the
east, each bank's two macros facing each other across their channel. The pins stand
where the pin plan puts them: samples, coefficients and tentative decisions in the
middle of the west edge, decisions on the east edge, APB, clocks, resets and scan on
the south edge.

## Status

The block is **signed off** as **release 1.3**, commit `f5e1b67`, a power release
laid out again from its sources. Its whole sign-off run with the release bars gave
SIGNOFF PASS in a clean checkout of that commit (run r22), against the record of
run r20 (commit `3830abf`) on the same routed DEF, with the new goal of at most
65.0 mW met at 63.89 mW, and the project's own checks passed. The pending list
(`tb/pending`) holds no item.

The sources in `rtl/`, `model/` and `tb/` hold the register change of release 1.2,
which that release made as an ECO, and the power measures of release 1.3. The bench,
its reference model and its case files are held to the locked copies of release 1.2.
The ECO stage stays ready for the next ECO (flow notes, section 2).

After the first sign-off (run r04) the RTL was changed for findings DR-20 to DR-23
of the design review, and after the second (run r06) for DR-24. The power grid was
strengthened for DR-25. The pin plan was reviewed before its script was written
(DR-26 to DR-33), the register change of release 1.2 before its RTL was written
(DR-34 to DR-38), and the bank clock gates of release 1.3 before theirs (DR-39 to
DR-42). The outline stayed frozen: die 198.969 x 125.856 um, core 194.886 x 121.500
um, derived in the specification, section 6. The survivor count stays at M = 8.

## Release 1.3

Release 1.3 brings the power at TT on the bench's workload from 72.37 mW (release
1.2, run r18) to 63.89 mW (run r20), below the goal of 65.0 mW, with every other
target held. The plan, its breakdown and the outcome of each measure are in the
specification, section 8. The changes are:

- a clock gate on each history bank pair, which passes only the clock edges at which
  the pair is read or written, since each macro clock edge costs the same power in
  the macros' timing views whether it accesses or not (specification, section 8.3);
- power recovery after the repair on the global routes, with 15 ps of setup slack in
  hand (flow notes, section 4);
- 29 clusters of spare cells for metal-only ECOs, 493 cells with their tie cells,
  about 1% of the cells, listed in `doc/spare_cells.csv` (flow notes, section 3).

Taking the SRAM clocks higher in the tree, to save the SRAM inputs' hold buffers, was
tried and taken out again: one buffer saved no power and two broke the clock tree
check's 60 ps skew bound (run r19, scratch clones of `cfaef55` to `7ef45bf`). The
next table gives the power by group before and after (run r18 at `cfaef55`, run r20
at `3830abf`). Power rests on the SRAMs' typical-only views and is an estimate.

| Group | Release 1.2 (r18), mW | Release 1.3 (r20), mW |
|---|---|---|
| History macros (8) | 22.59 | 14.73 |
| Reorder macros (2) | 5.66 | 5.65 |
| Fixed power per macro (specification's figures) | 14.00 | 14.00 |
| Registers | 13.32 | 13.36 |
| Combinational logic | 10.86 | 10.68 |
| Clock-tree buffers and gates | 2.97 | 2.95 |
| Repair buffers | 1.74 | 1.39 |
| Hold buffers | 1.15 (2,523) | 1.05 (2,267) |
| Port buffers, scan enable, spare cells | 0.08 | 0.08 |
| Total | 72.37 | 63.89 |
| of it leakage | 1.40 | 1.37 |

The next table gives the other figures against release 1.2 (run r16 at `116dfb1`,
run r20 at `3830abf`). Setup at SS fell by 14.8 ps, which is slack spent for power
and stays above 0.

| Figure | Release 1.2 | Release 1.3 |
|---|---|---|
| Setup slack at SS, TT, FF (ps) | +51.4, +296.2, +338.9 | +36.6, +297.3, +341.7 |
| Hold slack at SS, FF (ps) | +19.2, +8.6 | +26.6, +7.1 |
| Shift setup at SS (ps) | +829.1 | +839.1 |
| Clock slew at TT (ps) | 41.3 | 42.3 |
| clk skew, insertion at SS (ps), own clock tree report | 23.3, 210.7 | 24.8, 197.1 |
| IR drop VDD, VSS (%), an estimate | 1.15, 1.41 | 1.11, 1.32 |
| Synthesized cells (ceiling 96,000) | 41,778 | 41,640 |
| Placed cells | 47,163 | 46,556 |
| SLVT share | 17.9% | 9.5% |
| Wire length (um) | 298,639 | 292,040 |

The release run ended (`runs/r22_release.txt`):

    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       3 of 3 items passed, 428 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS dfse: 30 passed; not applicable: frozen, antenna, rebuilt, levels

`make views` in the same checkout built the hand-off views, `make check-views`
caught each of its eight damaged copies, `make compare-views` compared the models
with the block, and the abstract's 212 pins equal those of release 1.2 shape by
shape (run r22). `make eco` now starts from release 1.3 (flow notes, section 2).

Each release rebuilds from its commit, in a clean checkout with an empty build
folder, to the routed DEF whose SHA-256 is given:

| Release | Commands | Routed DEF SHA-256 | Rebuilt in |
|---|---|---|---|
| 1.0 | `git checkout 75967e8 && make gds NUM_CORES=4` | `7a714eedca43e637047b4084b3ede2e84f120a2810047f7619236806a204730f` (`build/layout/dfse_final.def`) | r11, r14 |
| 1.1 | `git checkout 31878cc && make gds NUM_CORES=4` | `028af9c89fa037d7c15abe54fcf23441b0bae662d816f4f2687df9f6b2090c0b` (`build/layout/dfse_final.def`) | r15 to r17 (ECO base) |
| 1.2 | `git checkout 73ddb37 && make eco` | `3383bffeacff780b5b4805d71af0d8bed8e519e0ae9d76a5952b037226cc29ec` (`build/eco/layout/dfse_final.def`) | r15 to r17 |
| 1.3 | `git checkout f5e1b67 && make gds NUM_CORES=4` | `a8fbb84ba199ef5a3c9101ae1adc0a4e13308c32c660504f5a23ecfd04bf08e8` (`build/layout/dfse_final.def`) | r20, r22 |

`make eco` needs the clone's history, since it rebuilds its start release from that
release's commit, and it stops with a message in a shallow clone.

## Release 1.2

Release 1.2 is the ECO layout of commit `73ddb37`, signed off by run r17
(`make signoff-release` in a clean checkout, which ran the ECO stage from scratch)
against the record of run r16. It changes the register interface only (interface
specification, section 6, and integration notes, section 10):

| Register | Release 1.1 | Release 1.2 |
|---|---|---|
| ID | 0xDF5E0802 (revision 2) | 0xDF5E0803 (revision 3) |
| RESTART | a write of 1 restarts the port | a write of 1 restarts the port and clears its STATUS.TAG_ERR at the write's setup edge |

To restart a port with a clean tag error bit, software keeps the port's slots free
of wrong tags for 12 pclk cycles and writes RESTART. The clk-domain logic, the
latencies, the pins, the outline and the locked limits are those of release 1.1.

The ECO stage (`make eco`) rebuilds release 1.1 from its commit and checks its
routed DEF checksum, synthesizes the patched RTL, takes the nine registers whose
next state differs as the change set, copies their cones into the routed database,
removes the gates that then drive nothing, places the new cells in the fill next to
their pins with every start cell locked, repairs and routes only the touched nets,
and runs the final report and GDS. The next table gives its figures (run r15 at
`1421c4a` to `9ca754c` and run r16 at `116dfb1`, against runs r12 and r14 at
`31878cc` for release 1.1).

| Figure | Release 1.1 | Release 1.2 |
|---|---|---|
| Cells added, removed (fill apart) | | 59, 21 |
| Start cells resized, moved | | 0, 0 |
| Nets rerouted (new, removed, changed) | | 149 |
| Setup slack at SS, FF (ps) | +51.4, +338.9 | +51.4, +338.9 |
| Hold slack at SS, FF (ps) | +19.2, +8.6 | +19.2, +8.6 |
| Shift setup, hold (ps) | +840.0, +8.6 | +829.1, +8.6 |
| Placed cells | 47,125 | 47,163 |
| Wire length (um) | 298,407 | 298,639 |
| Power at TT (mW), an estimate | 72.37 | 72.37 |
| IR drop VDD, VSS (%), an estimate | 1.15, 1.41 | 1.15, 1.41 |

The shift loss is the new cone on the TAG_ERR flops' data inputs, on a path that
only mode shift times (run r16). The record run ended (`runs/r16_record.txt`):

    PASS  faults       3 of 3 items passed, 615 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 158 s
    SIGNOFF PASS dfse_eco: 30 passed; not applicable: antenna, rebuilt, levels, record

`make eco-views` at commit `73ddb37` builds the views of release 1.2 in
`build/eco/views`, checks them as `make check-views` does and holds the abstract's
pins to those of release 1.1.

## Release 1.1

Release 1.1 is the layout and figures of commit `31878cc`, signed off by run r14
(`make signoff-release` in a clean checkout) against the record of run r12. The
integration notes give what chip integration needs, with the pin plan in section
2.2. Against release 1.0 it changes:

- the pins: every pin at its planned place, instead of where the pin placer left
  it, so the level above has a fixed pin plan to build against;
- the placement: fences hold the port registers of the samples, coefficients,
  tentative decisions, decisions and APB read data next to their pins (worst
  distance 20.6 um, against 186.6 um), and the chains are stitched with them in
  place;
- the constraints of the layout flow only: the scan inputs are repaired for hold
  against an input 25 ps earlier than sign-off's, since their long routed wires
  lose up to 24 ps against the global-route estimate;
- the checks: the floorplan check and the views check hold the pins to the plan,
  and `make port-distances` reports the distance from each pin to its port
  registers.

Setup at SS rose from +34.3 to +51.4 ps, hold at FF from +8.3 to +8.6 ps, and the
wire length fell by 1.3%. Run r12 gives the before-and-after table and explains
each loss. The release run ended (`runs/r14_release.txt`):

    PASS  drc          3 of 3 items passed, 1792 s
    PASS  mutants      2 of 2 items passed, 1945 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       2 of 2 items passed, 146 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS dfse: 30 passed; not applicable: frozen, antenna, rebuilt, levels

`make views` builds the hand-off views in `build/views` (run r14), `make
check-views` checks them and shows each of eight damaged copies failing, among them
an abstract with two bits of a bus swapped, and `make compare-views` compares the
models with the block. The views are built, not committed.

| View | Files |
|---|---|
| Layout | `dfse.gds` (SRAMs as empty cells) |
| Netlists | `dfse.v`, `dfse.pg.v` (with supplies) |
| Abstract | `dfse.lef` (pins as the pin plan places them, VDD and VSS on the M9 straps) |
| Parasitics | `dfse.spef` |
| Constraints | `dfse_func.sdc`, `dfse_shift.sdc` |
| Timing models | `dfse_func_SS.lib`, `_TT`, `_FF` and `dfse_shift_SS.lib`, `_TT`, `_FF` |
| Release set-up and bank map | `scripts/release_setup.tcl` (`make release`), the bank map document |

## Release 1.0

Release 1.0 is commit `75967e8`, signed off by run r11 against the record of run
r10, with the layout of run r08. Its layout stays buildable from that commit: in a
clean checkout of it with an empty build folder,

    git checkout 75967e8 && make gds NUM_CORES=4

writes `build/layout/dfse_final.def` with SHA-256
`7a714eedca43e637047b4084b3ede2e84f120a2810047f7619236806a204730f` (runs r11 and
r14), and `make signoff-release` and `make views` give its sign-off and views.

What is still open is listed under open items below.

## Targets and measured results

Each figure names the run that made it (records in `runs/`) and its commit. Figures
that rest on the SRAMs' typical-only views (timing through the macros, power and IR
drop) are estimates.

| Target (specification) | Measured | Run, commit | State |
|---|---|---|---|
| Core clock 1.0 GHz at SS, 30 ps setup uncertainty, 5% OCV (10% on SRAMs) | setup slack +36.6 ps at SS, +297.3 at TT, +341.7 at FF (SRAM paths estimates) | r22 `f5e1b67`, r20 `3830abf` | met |
| Hold at SS and FF, 8 ps uncertainty | +26.6 ps at SS, +7.1 ps at FF | r22 `f5e1b67`, r20 `3830abf` | met |
| Mode shift at 10 ns | setup +839.1 ps, hold +7.1 ps | r22 `f5e1b67`, r20 `3830abf` | met |
| Port budgets (400, 450, 500 ps; APB 4 ns) | sdc and slack checks pass; port registers 5.7 ps from the mean clock | r22 `f5e1b67`, r20 `3830abf` | met |
| Sample to final decision exactly 896 cycles, every port | 896 min, 896 max | r22 `f5e1b67`, r20 `3830abf` | met |
| Sample to tentative decision at most 12 cycles | 10 | r22 `f5e1b67`, r20 `3830abf` | met |
| One 4D symbol a cycle | 1000 symbols per kcycle | r22 `f5e1b67`, r20 `3830abf` | met |
| Power at most 65.0 mW at TT on the workload (goal of release 1.3) | 63.89 mW, against 72.37 mW for release 1.2 (r18), an estimate | r22 `f5e1b67`, r20 `3830abf` | met |
| Rectangle 1.6:1, 50% starting utilization | die 198.969 x 125.856 um (25,041 um2, the outline goal), core 194.886 x 121.500 um (1.604:1), frozen | r22 `f5e1b67`, r20 `3830abf` | met |
| Pin sides, macro rows and orientation | every pin at its place in the pin plan; floorplan and scan check passed; the abstract's 212 pins equal release 1.2's shape by shape | r22 `f5e1b67`, r20 `3830abf` | met |
| Signals on M1 to M7, M8 and M9 for power | wires on M2 to M7 only, none on M8 or M9 | r22 `f5e1b67`, r20 `3830abf` | met |
| SLVT at most 32% of cells | 9.5% | r22 `f5e1b67`, r20 `3830abf` | met |
| Clock slew at most 60 ps at TT | 42.3 ps; own clock tree report: clk skew 24.8 ps, insertion 197.1 ps at SS | r22 `f5e1b67`, r20 `3830abf` | met |
| Static IR drop at most 3% per rail | 1.11% VDD (7.8 mV), 1.32% VSS (9.3 mV), an estimate | r22 `f5e1b67`, r20 `3830abf` | met |
| DRC, LVS, routing | 0 violations; drc on the 52 windows of seed 0; 202 of 260 windows drawn over seeds 1 to 40 (r21, clips only); lvs clean | r22 `f5e1b67`, r20 `3830abf`; r21 `3830abf` | met where drawn; 58 windows never drawn |
| About 48,000 placed cells | 41,640 synthesized (ceiling 96,000; release 1.2 41,778), 46,556 placed | r22 `f5e1b67`, r20 `3830abf` | M = 8 kept |
| Every cell serves the function | no flop with a constant or held next state, but the three reset synchronizer first stages and the 29 spare flops | r22 `f5e1b67`, r20 `3830abf` | met |
| Spare cells about 1% of cells | 29 clusters, 464 spares and 29 tie cells, 0.002 mW | r22 `f5e1b67`, r20 `3830abf` | met |
| Coverage 90% of lines and branches | 100% lines (598), 100% branches (192) | r22 `f5e1b67`, r20 `3830abf` | met |
| Mutants caught 85% (control 70%) | default draw 29 of 30, 18 of 20 (r22, r20); seed 2 29 of 30, 19 of 20; seed 3 27 of 30, 19 of 20 (r20) | r22 `f5e1b67`, r20 `3830abf` | met |

## Open items and known weaknesses

- The survivor count rests on a reading of the plan's sizing rule: taken literally
  (first synthesis count against 48,000) it gives M = 9, which a 14-level select
  would allow. M = 8 was kept on the basis of placed cells including the SRAM-input
  hold buffers (finding DR-15, survivor count document, section 5).
- The static IR drop and power rest on the SRAMs' typical-only power views. In those
  views each macro draws 1.345 pJ on each clock edge, and sign-off adds the
  specification's 1.5 or 1.0 mW for each macro on top, so the macros carry 34.39 of
  the 63.89 mW (run r20). Glitch power is not counted. Hold at the SRAM data inputs
  rests on their typical-only timing views, so the flow repairs those inputs with
  10 ps more hold uncertainty than the sign-off constraints.
- The bank clock gates save 8.2 mW on the bench's 3,271-cycle workload, in which
  nothing is read before the schedule's third period, and 5.4 mW in steady state
  (specification, section 8.3). The bank enable check (`make check-bank-enables`)
  holds each gate to the schedule in every cycle, through and after each reset
  (DR-42), and fails on a pair's enable held high, which no bench run sees.
- The drc check covers 52 of the die's 260 windows a run, and its deck passed on the
  52 of seed 0 on the release 1.3 layout (run r20). Over seeds 1 to 40 it drew 202
  of the 260 windows on that layout (77.7%), read from the clips alone with no deck
  run (run r21). The 58 never drawn are the east column, the macro interiors and a
  few edge windows, 54 of them also never drawn on release 1.1 (run r13, where 197
  drawn windows passed the deck). ASAP7 has no LVS deck, so lvs traces metal to the
  cells' pins and extracts no device.
- Release 1.2 only: on its ECO layout the drc check drew one of the four windows
  that hold the new cells, and the project's region check (the platform's deck on
  the box of the new cells in both layouts) stood in for the others (runs r15 and
  r16). `make signoff-eco` still runs it on an ECO layout.
- The ECO stage serves changes that keep every register and its name. A patch that
  adds or removes a register would need the scan chains and the clock tree to take
  it, which the stage does not do (flow notes, section 2.1). It places new cells in
  the fill next to their pins and does not yet take them from the spare clusters,
  so its changes are not metal-only. The committed frozen table is that of the last
  ECO, release 1.2's on release 1.1.
- The SLVT share moves between 5% and 18% from one run of the repair to the next
  with little change in slack (run r19). It is 9.5% in release 1.3.
- The design check allows at most 12 bench runs, so the directed cases of release
  1.2 run inside the runs `apb`, `tags` and `resets` rather than in runs of
  their own. A `rst_n` pulse shorter than the specified 30 ns is not shown to fail
  the bench through the design: a scratch copy with the pulse cut to 5 and 8 ns
  passed, and at 3 ns it failed only on its own APB scheduling (DR-37, run r20).
- The layout flow repairs the scan inputs for hold against an input 25 ps earlier
  than sign-off's, because their routed wires from the scan pins to far chain heads
  gave up to 24 ps less hold than the global-route estimate. The value covers this
  layout's chains.
- About a third of the west pins meet a supply via landing 2.3 um into the core,
  and the router leaves them with a short jog (DR-27).
- Mutants that survive and change nothing at the ports, by reasoning and not by
  proof (run r09): at the default draw a reorder write enable stuck high during
  reads, a history bank enable stuck high while idle, and a merge flag's clear; at
  seeds 2 and 3 a merge flag's reset value, the history row valid's reset value, a
  removed duplicate's metric at 2043, a level compare that ignores the sign of a
  level that never occurs, and a bank read enable while its data is unused. With the
  bank clock gates, a bank enable stuck high also opens that pair's gate in idle
  cycles, which costs power that the bench does not measure (run r20).
- A fault in the duplicate compare that removes a survivor differing from one ahead
  only by 0 against +2 in one pair of its oldest decision is not seen at the ports.
  In 800,000 model symbols a channel chosen for it changed the outputs only where 15
  to 61% of the final decisions were already wrong, and two searches of 60,000
  chunks of 64 symbols each (22.9 and 21.6 million symbols) found one wrong removal
  each and no changed decision. The related fault that keeps an exact duplicate is
  caught at any seed by a directed case (`tests/cases/duplicate_bit.txt`), and a
  fault entry of the sign-off configuration keeps that so.
- Some flops of the select network hold equal, not constant, values (the parent
  bits within one stage-3 key that can only be a survivor's own or 7), and stay.
- The ports do not show which pclk cycle a STATUS read samples, so the bench checks
  that a set wins over a clear in the same cycle only through the order of events.
- The hand-off GDS holds the SRAMs as empty cells, since the kit ships no layout
  for them. The timing models leave the 5% OCV on output delays to the level above.
  The abstract obstructs the inside of the die on every layer in use, and leaves
  the pins and the M9 straps clear.
- The assertion that the internal resets change only at a clock edge reaches inside
  the design, which the sign-off bench may not do, so it runs in the bench's own
  build (`tb/run.sh`, in CI, on the sources of the release) and not in the sign-off
  run.
- The spare flops and clock gates are not dont_touch, since the tree builder stops on
  such a flop. They survive because no step of the flow removes an unloaded
  register or clock gate, and `make check-spares` fails on a missing spare. The
  committed table `doc/spare_cells.csv` holds while the placement repeats, and `make
  spare-table` must be run again after a change that moves the clusters.
- equiv and rtl compare the netlist with scan_en at 0. The scan chains are checked
  by the project's own shift simulation, not by the sign-off command.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | the specification, interface, bank map, survivor count, design review, integration notes and flow notes |
| `rtl/` | the SystemVerilog RTL, one module per file |
| `eco/` | the ECO stage's layout script, and the patches of an ECO while it is made |
| `model/` | the bit-exact reference model and its own test |
| `tb/` | the self-checking testbench (held to the locked copies of release 1.2) and the pending list |
| `sim/` | behavioural models of the two SRAM macros for simulation |
| `constraints/` | the SDC by clock and interface, for modes func and shift |
| `flow/` | flow settings and the floorplan, pin, power-grid, scan, spare cell, placement, clock-tree and routing scripts |
| `tools/` | the make include, synthesis script and tool notes (see `tools/README.rst`) |
| `scripts/` | the release set-up and the project's own checks |
| `signoff/` | the sign-off configurations (full layout and ECO, with the ECO's generated frozen table) and the locked limits |
| `tests/` | test inputs (`tests/cases/`), fault patches and the own checks' test tops |
| `runs/` | the runs table, run records, sign-off excerpts and the layout pictures |

## Tools

The tools that `tools/README.rst` lists, the open flow (OpenROAD-flow-scripts with
its ASAP7 platform, and OpenROAD for the pictures), Verilator, Python 3, Tcl, GNU
make, docutils and pngquant, and the machine's `signoff` command, which is the
project's sign-off: only its SIGNOFF PASS signs the block off.

## Building and testing

    make synth place           # synthesis and the flow through detailed placement
    make gds                   # clock tree, routing, power recovery, fill and the merged GDS
    make signoff               # the whole sign-off run on the layout of make gds, then the own checks
    make signoff SIGNOFF_ARGS=--record   # the same, renewing runs/signoff.csv
    make signoff-release       # the release bars, against that record
    make power-breakdown       # power of the last sign-off run by kind of cell and by unit
    make checks                # the own checks alone, on the full layout
    make spare-table           # the spare cell table of doc/ from the routed layout
    make eco                   # an ECO on the routed layout of a start release (ECO_BASE_* variables)
    make signoff-eco           # the sign-off run on the ECO layout, its own checks and region DRC
    make eco-views             # the ECO layout's views, checked, compared and held to the start release's pins
    make check-pin-plan        # the pin plan against a copy with two bits swapped, and its table
    make port-distances        # distance from each pin to its port registers
    make integration-figures   # clock insertion, skew and reference arrival of the routed block
    make views                 # hand-off views: GDS, LEF, netlists, SPEF, SDC and Liberty of each mode at SS, TT, FF
    make check-views           # the views' check, and its damaged copies failing
    make compare-views         # port arcs of each model against the routed block
    make picture               # the layout picture

The test command, which CI runs on every landing, is

    bash .ci/run

It installs its Debian packages, runs the lock, design check and bench with
coverage and mutants, the bench's own build with the assertion on the internal
resets, the flow through placement with its gate, the own checks (the spare table
among them) and their self-tests, the pin plan's check, the equivalence check of the
placed netlist against the RTL and the early sign-off run, and ends with a line
`ci: N passed, N failed`.
