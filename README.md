# Valparaiso-DFSE

Valparaiso-DFSE is the M-algorithm decision-feedback sequence detector of an octal
long-reach 1000BASE-T PHY. One block serves all eight ports. It takes equalized
samples from the equalizer on its west side, one port per cycle, keeps the best 8
survivors of each port's trellis-coded sequence, and delivers final 4D decisions to
the PCS on its east side exactly 896 cycles after each sample, with a tentative
decision back to the equalizer after 10 cycles. It is closed flat in ASAP7 at
1.0 GHz with ten SRAM macros of the new release: eight 256x64 history macros in four
bank pairs and two 256x32 reorder macros.

<img src="runs/routed.png" alt="Routed layout of release 1.6" width="480">

The picture shows the routed block of release 1.6 (run r38). The recursion sits in
the west and center, and the two macro rows lie on the north and south edges in the
east, each bank's two macros facing each other across their channel. The pins stand
where the pin plan puts them: samples, coefficients and tentative decisions in the
middle of the west edge, decisions on the east edge, APB, clocks, resets and scan on
the south edge.

## Status

The block is **signed off** as **release 1.6**, commit `e18d5f6`, a new full
layout of the sources at register revision 5 (ID 0xDF5E0805): a port enabled or
restarted at the clk edge of one of its own samples processes that sample from the
start state, and a CTRL or RESTART write held across an APB reset takes effect
once (interface specification, sections 3.2 and 7.2). Its whole sign-off run with
the release bars gave SIGNOFF PASS in a clean checkout of that commit (run r41),
against the record of run r38 on the same routed DEF (`85f5d2a2...0196`), with the
power goal held in the steady-state window and over the whole workload, and the
project's own checks and the views' checks passed. The same window of the
workload with seed 2 draws 62.12 mW, which the power check measures and no goal
judges (run r39). The pending
list (`tb/pending`) holds no item.

The release's sign-off was run again with the release bars in a clean checkout of
commit `bd63a43` (run r43), which adds to the sources of release 1.6 a testbench
case with a core reset while clk is stopped, the bank enable check that takes the
synchronized core reset (run r42) and comment fixes in the flow settings and the
sign-off configuration. It gave SIGNOFF PASS, record 19 of 19 against run r38, the
same routed DEF, and every own check and the views' checks passed. The figures
below hold at both commits.

Release 1.5 (commit `ade55e7`, runs r30 and r34) is the release before it. The ECO
stage now starts from release 1.6. The release history,
[doc/releases.rst](doc/releases.rst), gives the releases with their changes,
figures, sign-off runs, and the commands and routed DEF checksums that rebuild each
of them.

## Targets and measured results

Each figure names the run that made it (records in `runs/`) and its commit. Figures
that rest on the SRAMs' typical-only views (timing through the macros, power and IR
drop) are estimates.

| Target (specification) | Measured (release 1.6) | Run, commit | State |
|---|---|---|---|
| Core clock 1.0 GHz at SS, 30 ps setup uncertainty, 5% OCV (10% on SRAMs) | setup slack +38.7 ps at SS, +222.4 at TT, +286.5 at FF (SRAM paths estimates) | r38 `a1907fc`, r41 `e18d5f6`, r43 `bd63a43` | met |
| Hold at SS and FF, 8 ps uncertainty | +23.7 ps at SS, +8.6 ps at FF | r38 `a1907fc`, r41 `e18d5f6`, r43 `bd63a43` | met |
| Mode shift at 10 ns | setup +837.6 ps, hold +8.6 ps | r38 `a1907fc`, r41 `e18d5f6`, r43 `bd63a43` | met |
| Port budgets (400, 450, 500 ps; APB 4 ns) | sdc and slack checks pass; port registers 4.4 ps from the mean clock | r38 `a1907fc`, r41 `e18d5f6`, r43 `bd63a43` | met |
| Sample to final decision exactly 896 cycles, every port | 896 min, 896 max | r38 `a1907fc`, r41 `e18d5f6`, r43 `bd63a43` | met |
| Sample to tentative decision at most 12 cycles | 10 | r38 `a1907fc`, r41 `e18d5f6`, r43 `bd63a43` | met |
| One 4D symbol a cycle | 1000 symbols per kcycle | r38 `a1907fc`, r41 `e18d5f6`, r43 `bd63a43` | met |
| Power at most 65.0 mW at TT in steady state, and on the whole workload | 62.15 mW in one schedule period of steady state (62.12 with seed 2), 57.60 mW on the whole workload, estimates (release 1.5: 61.91 and 57.36 in r30 `e67b96f`, 61.89 with seed 2 in r39 `ff81a4a`) | r38 `a1907fc`, r39 `a1907fc`, r41 `e18d5f6`, r43 `bd63a43` | met |
| Rectangle 1.6:1, 50% starting utilization | die 198.969 x 125.856 um (25,041 um2, the outline goal), core 194.886 x 121.500 um (1.604:1), frozen | r38 `a1907fc`, r41 `e18d5f6`, r43 `bd63a43` | met |
| Pin sides, macro rows and orientation | every pin at its place in the pin plan; floorplan and scan check passed; the abstract's 212 pins equal release 1.5's shape by shape | r38 `a1907fc`, r41 `e18d5f6`, r43 `bd63a43` | met |
| Signals on M1 to M7, M8 and M9 for power | wires on M2 to M7 only, none on M8 or M9 | r38 `a1907fc`, r41 `e18d5f6`, r43 `bd63a43` | met |
| SLVT at most 32% of cells | 8.7% | r38 `a1907fc`, r41 `e18d5f6`, r43 `bd63a43` | met |
| Clock slew at most 60 ps at TT | 41.9 ps; own clock tree report: clk skew 18.4 ps, insertion 202.1 ps at SS | r38 `a1907fc`, r41 `e18d5f6`, r43 `bd63a43` | met |
| Static IR drop at most 3% per rail | 1.10% VDD (7.7 mV), 1.16% VSS (8.1 mV), an estimate | r38 `a1907fc`, r41 `e18d5f6`, r43 `bd63a43` | met |
| DRC, LVS, routing | 0 violations; drc on the 52 windows of seed 0, and 201 of 260 windows drawn over seeds 1 to 40 (r40, clips only); lvs clean | r38 `a1907fc`, r40 `5c90cfd`, r41 `e18d5f6`, r43 `bd63a43` | met where drawn; 59 windows never drawn and lvs without devices open (4.1) |
| About 48,000 placed cells | 42,043 synthesized (ceiling 96,000; release 1.5 42,247 in r30 `e67b96f`), 47,253 placed | r38 `a1907fc`, r41 `e18d5f6`, r43 `bd63a43` | met; M = 8 rather than 9 open (2.2) |
| Every cell serves the function | no flop with a constant or held next state, but the three reset synchronizer first stages and the 29 spare flops | r38 `a1907fc`, r41 `e18d5f6`, r43 `bd63a43` | met |
| Spare cells about 1% of cells | 29 clusters, 464 spares and 29 tie cells, every one free | r38 `a1907fc`, r41 `e18d5f6`, r43 `bd63a43` | met |
| Coverage 90% of lines and branches | 100% lines (620), 100% branches (200) | r38 `a1907fc`, r41 `e18d5f6`, r43 `bd63a43` | met |
| Mutants caught 85% (control 70%) | default draw 29 of 30, 18 of 20 (r43; 28 of 30 in r41, where the hi gate mutant was not set aside); seed 2 29 of 30, 19 of 20; seed 3 26 of 30, 19 of 20 (runs of their own at `e18d5f6` and at `bd63a43`) | r41 `e18d5f6`, r43 `bd63a43` | met |

## Open items

Each item is given in full, with its reason and evidence, in the section of
[doc/open_items.rst](doc/open_items.rst) whose number ends its line.

- Steady-state power is judged in one schedule period of two seeds' workloads, 62.15 and 62.12 mW against 65.0 (r38, r39, 1.1).
- Power, IR drop and hold at the SRAM inputs rest on typical-only SRAM views (1.2).
- Only the bank enable check sees an SRAM clock gate held open, not the bench (DR-49, 1.3).
- DR-43 and DR-45 are closed by revision 5; a held write where the request's synchronizer resolves late is not simulated (r37, 2.1).
- M = 8 rests on a reading of the sizing rule, which read literally gives M = 9 (DR-15, 2.2).
- Some select network flops hold equal, not constant, values, and stay (2.3).
- The ports do not show which pclk cycle a STATUS read samples (2.4).
- Metal-only patches take at most two spare gates a register, over 20 leaves, with no repair (3.1).
- The ECO stage cannot add or remove a register, and the cell-adding frozen table is that of an unreleased run (3.2).
- The region check stands in for the drc windows of an ECO (r15, r16, r24, r25, 3.3).
- Spare flops are not dont_touch, and the spare tables must be rewritten if the clusters move (3.4).
- drc draws 52 of 260 windows a run, 59 never drawn over seeds 1 to 40 (r40), and lvs extracts no device (4.1).
- The SLVT share moves between 5% and 18% from one repair run to the next (r19, 4.2).
- The layout flow repairs the scan inputs for hold against an input 25 ps early (r12, 4.3).
- A third of the west pins leave with a short jog (DR-27, 4.4).
- The GDS holds the SRAMs as empty cells, and the timing models leave output OCV to the level above (4.5).
- equiv and rtl compare the netlist with scan_en at 0 (4.6).
- The equivalence check's damage is one gate behind `pslverr`, found by both jobs; the job from reset skips its eight reset rounds (r36, 4.7).
- At most 12 bench runs, and a short `rst_n` pulse is not shown to fail (DR-37, r20, 5.1).
- Of the stopped clocks, only a `rst_n` pulse while clk is stopped is simulated (r42, 5.1).
- Surviving mutants change nothing at the ports, by reasoning (r09, r30, r41, r43, 5.2).
- A near-duplicate fault in the duplicate compare is not seen at the ports (5.3).
- The internal reset assertion runs in the bench's own build, not at sign-off (5.4).
- Two damage scripts of the spare table check repeat each other (5.5).

## Repository

| Folder | Contents |
|---|---|
| `doc/` | the specification, interface, bank map, survivor count, design review, integration notes, flow notes, release history and open items |
| `rtl/` | the SystemVerilog RTL, one module per file |
| `eco/` | the ECO stage's layout scripts (metal-only and cell-adding) and the patches of an ECO, none at present |
| `model/` | the bit-exact reference model and its own test |
| `tb/` | the self-checking testbench (at register revision 5, with a core reset while clk is stopped at the end of run `resets`) and the pending list |
| `sim/` | behavioural models of the two SRAM macros for simulation, and the bank enable check bound into the history |
| `constraints/` | the SDC by clock and interface, for modes func and shift |
| `flow/` | flow settings and the floorplan, pin, power-grid, scan, spare cell, placement, clock-tree and routing scripts |
| `tools/` | the make include, synthesis script and tool notes (see `tools/README.rst`) |
| `scripts/` | the release set-up and the project's own checks |
| `signoff/` | the sign-off configurations (the full layout with its steady-state power window, the whole workload's power, the metal-only and cell-adding ECOs, with the cell-adding mode's generated frozen table) and the locked limits |
| `tests/` | test inputs (`tests/cases/`), fault patches and the own checks' test tops |
| `runs/` | the runs table, run records, sign-off excerpts and the layout pictures |

## Building and testing

The build needs the tools that `tools/README.rst` lists, the open flow
(OpenROAD-flow-scripts with its ASAP7 platform, and OpenROAD for the pictures),
Verilator, Python 3, Tcl, GNU make, docutils and pngquant, and the machine's
`signoff` command, which is the project's sign-off: only its SIGNOFF PASS signs the
block off.

    make synth place           # synthesis and the flow through detailed placement
    make gds                   # clock tree, routing, power recovery, fill and the merged GDS of the sources
    make signoff               # the release: make gds, the sign-off run, the power window check, the whole workload's power, the second seed's steady state and the own checks
    make signoff SIGNOFF_ARGS=--record   # the same, renewing runs/signoff.csv
    make signoff-release       # the release bars, against that record
    make power-steady          # the power check alone in the workload's steady-state window
    make power-breakdown       # power of the last sign-off run by kind of cell and by unit, SRAM clock edges against accesses, and leakage by Vt
    make power-breakdown-self-test POWER_RUN=build/signoff/steady_dfse   # damaged copies of that run failing
    make checks                # the own checks alone, on the full layout
    make spare-table           # the spare cell tables of doc/ from the full layout
    make check-bank-enables    # every bench run with each SRAM clock gate held to the schedule
    make check-pin-plan        # the pin plan against a copy with two bits swapped, and its table
    make port-distances        # distance from each pin to its port registers
    make integration-figures   # clock insertion, skew and reference arrival of the routed block
    make views                 # hand-off views of the full layout: GDS, LEF, netlists, SPEF, SDC and Liberty
    make check-views           # the views' check, and its damaged copies failing
    make compare-views         # port arcs of each model against the routed block
    make picture               # the layout picture

The ECO stage stands outside the build and CI, because the layout of release 1.6 is
built from the sources and needs no ECO. Its scripts, with the patches of release
1.4's ECO in `eco/`, run at commit `6bbd2ba`, where `make eco` and
`make signoff-eco` rebuild release 1.4 as a metal-only change on release 1.3
(runs r25 and r27). Its commands are the following.

    make eco                   # the ECO of the patches in eco/ on the start release, metal-only (ECO_MODE=metal, the default)
    make eco ECO_MODE=cells    # the same change with new cells, as release 1.2 was made, in build/eco_cells
    make signoff-eco           # the sign-off run of the ECO layout and the ECO's own checks
    make eco-checks eco-drc    # the own checks and the region DRC on the ECO layout
    make eco-masks             # the layers that differ between the start's GDS and the ECO's, the masks to cut again
    make eco-spare-table       # the spare tables of the ECO layout, each spare used or free, and the free inventory
    make eco-views             # the ECO layout's views, checked, compared and held to the start release's pins
    make eco-picture           # the ECO layout's picture with the spares that it used marked

The test command, which CI runs on every landing, is

    bash .ci/run

It installs its Debian packages, runs the lock, design check and bench with coverage
and mutants on the sources, the bench's own build with the assertion on the internal
resets, the flow through placement with its gate, the own checks (the spare table
and the bank enable check among them) and their self-tests, the pin plan's check,
the equivalence check of the placed netlist against the RTL and the early sign-off
run, and ends with a line `ci: N passed, N failed`.
