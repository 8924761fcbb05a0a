# Valparaiso-DFSE

Valparaiso-DFSE is the M-algorithm decision-feedback sequence detector of an octal
long-reach 1000BASE-T PHY. One block serves all eight ports. It takes equalized
samples from the equalizer on its west side, one port per cycle, keeps the best 8
survivors of each port's trellis-coded sequence, and delivers final 4D decisions to
the PCS on its east side exactly 896 cycles after each sample, with a tentative
decision back to the equalizer after 10 cycles. It is closed flat in ASAP7 at
1.0 GHz with ten SRAM macros of the new release: eight 256x64 history macros in four
bank pairs and two 256x32 reorder macros.

<img src="runs/routed.png" alt="Routed layout of release 1.4" width="480">

The picture shows the routed block of release 1.4 (run r24), with a box around the
30 spare cells that its metal-only ECO took into use, near the APB registers on the
south edge. The recursion sits in the west and center, and the two macro rows lie on
the north and south edges in the east, each bank's two macros facing each other
across their channel. The pins stand where the pin plan puts them: samples,
coefficients and tentative decisions in the middle of the west edge, decisions on
the east edge, APB, clocks, resets and scan on the south edge.

## Status

The block is **signed off** as **release 1.4**, commit `6bbd2ba`, a metal-only
functional ECO on the routed layout of release 1.3 that brings every port up
disabled (register revision 4). Its whole sign-off run with the release bars gave
SIGNOFF PASS in a clean checkout of that commit, with the ECO stage run from
scratch (run r27), against the record of run r25 on the same routed DEF, and the
project's own checks passed. The pending list (`tb/pending`) holds no item.

Release 1.5 is in work on the sources. Since commit `13efef5` the sources in `rtl/`,
`model/` and `tb/` hold release 1.4's function, and the bench, its reference model
and its case files are held to the locked copies of release 1.4. `make gds` builds
the full layout of these sources, which is the next base-layer revision's, and
`git checkout 6bbd2ba && make eco` rebuilds release 1.4. With no patch in `eco/`,
`make eco` on these sources repeats release 1.4's change on release 1.3's layout.

The release history, [doc/releases.rst](doc/releases.rst), gives releases 1.0 to
1.4 with their changes, figures, sign-off runs, and the commands and routed DEF
checksums that rebuild each of them.

## Targets and measured results

Each figure names the run that made it (records in `runs/`) and its commit. Figures
that rest on the SRAMs' typical-only views (timing through the macros, power and IR
drop) are estimates.

| Target (specification) | Measured (release 1.4) | Run, commit | State |
|---|---|---|---|
| Core clock 1.0 GHz at SS, 30 ps setup uncertainty, 5% OCV (10% on SRAMs) | setup slack +36.6 ps at SS, +297.3 at TT, +433.8 at FF (SRAM paths estimates) | r27 `6bbd2ba`, r25 `0c717e0` | met |
| Hold at SS and FF, 8 ps uncertainty | +26.6 ps at SS, +7.1 ps at FF | r27 `6bbd2ba`, r25 `0c717e0` | met |
| Mode shift at 10 ns | setup +776.3 ps, hold +7.1 ps | r27 `6bbd2ba`, r25 `0c717e0` | met |
| Port budgets (400, 450, 500 ps; APB 4 ns) | sdc and slack checks pass; port registers 5.7 ps from the mean clock | r27 `6bbd2ba`, r25 `0c717e0` | met |
| Sample to final decision exactly 896 cycles, every port | 896 min, 896 max | r27 `6bbd2ba`, r25 `0c717e0` | met |
| Sample to tentative decision at most 12 cycles | 10 | r27 `6bbd2ba`, r25 `0c717e0` | met |
| One 4D symbol a cycle | 1000 symbols per kcycle | r27 `6bbd2ba`, r25 `0c717e0` | met |
| Power at most 65.0 mW at TT on the workload (goal of release 1.3, kept) | 62.60 mW on the patched workload, an estimate; 66.94 mW in steady state (r26), above the goal, which judges the workload | r27 `6bbd2ba`, r25 `0c717e0`; r26 `d662370` | met on the workload; steady state open |
| Metal-only ECO (goals of release 1.4) | 0 cells added, removed, moved and resized; base layers, placement, clock tree, M8, M9, V7 and V8 unchanged; 12 masks re-cut, M2 to M7 and V1 to V6 | r27 `6bbd2ba`, r25 `0c717e0`; r24 `39cc784` | met |
| Rectangle 1.6:1, 50% starting utilization | die 198.969 x 125.856 um (25,041 um2, the outline goal), core 194.886 x 121.500 um (1.604:1), frozen | r27 `6bbd2ba`, r25 `0c717e0` | met |
| Pin sides, macro rows and orientation | every pin at its place in the pin plan; floorplan and scan check passed; the abstract's 212 pins equal release 1.3's shape by shape | r27 `6bbd2ba`, r25 `0c717e0` | met |
| Signals on M1 to M7, M8 and M9 for power | wires on M2 to M7 only, none on M8 or M9; the ECO's wire on M2 to M7 | r27 `6bbd2ba`, r25 `0c717e0` | met |
| SLVT at most 32% of cells | 9.5% | r27 `6bbd2ba`, r25 `0c717e0` | met |
| Clock slew at most 60 ps at TT | 42.3 ps; own clock tree report: clk skew 24.8 ps, insertion 197.1 ps at SS | r27 `6bbd2ba`, r25 `0c717e0` | met |
| Static IR drop at most 3% per rail | 1.06% VDD (7.4 mV), 1.31% VSS (9.2 mV), an estimate | r27 `6bbd2ba`, r25 `0c717e0` | met |
| DRC, LVS, routing | 0 violations; drc on the 52 windows of seed 0; the ECO's region in the platform's deck breaks no rule that release 1.3 keeps; lvs clean | r27 `6bbd2ba`, r25 `0c717e0` | met where drawn; see open items |
| About 48,000 placed cells | 41,914 synthesized from the patched RTL (ceiling 96,000), 46,556 placed | r27 `6bbd2ba`, r25 `0c717e0` | M = 8 kept |
| Every cell serves the function | no flop with a constant or held next state, but the three reset synchronizer first stages and the 29 spare flops | r27 `6bbd2ba`, r25 `0c717e0` | met |
| Spare cells about 1% of cells | 29 clusters, 464 spares and 29 tie cells; 30 spares and one tie cell used by release 1.4, 462 cells free | r27 `6bbd2ba`, r25 `0c717e0` | met |
| Coverage 90% of lines and branches | 100% lines (598), 100% branches (192) on the patched RTL | r27 `6bbd2ba`, r25 `0c717e0` | met |
| Mutants caught 85% (control 70%) | default draw 29 of 30, 18 of 20 (r25, r27); seed 2 29 of 30, 19 of 20; seed 3 27 of 30, 19 of 20 (runs of their own on the patched sources at `973d2cb`, given in run r25's record) | r27 `6bbd2ba`, r25 `0c717e0` | met |

## Open items

Each item is given in full, with its reason and evidence, in the section of
[doc/open_items.rst](doc/open_items.rst) whose number ends its line.

- Steady-state power is 66.94 mW (r26), and 66.91 mW for release 1.3 (r23), above the 65.0 mW goal (1.1).
- Power, IR drop and hold at the SRAM inputs rest on typical-only SRAM views (1.2).
- The bank gates save 5.4 mW in steady state, and only their own check sees an enable held high (1.3).
- A port enabled or restarted at its own sample starts from its held survivors (DR-43, DR-45, 2.1).
- M = 8 rests on a reading of the sizing rule, which read literally gives M = 9 (DR-15, 2.2).
- Some select network flops hold equal, not constant, values, and stay (2.3).
- The ports do not show which pclk cycle a STATUS read samples (2.4).
- Metal-only patches take at most two spare gates a register, over 20 leaves, with no repair (3.1).
- The ECO stage cannot add or remove a register, and the cell-adding frozen table is that of an unreleased run (3.2).
- The region check stands in for the drc windows of an ECO (r15, r16, r24, r25, 3.3).
- Spare flops are not dont_touch, and the spare tables must be rewritten if the clusters move (3.4).
- drc draws 52 of 260 windows a run, 58 never drawn (r13, r20, r21), and lvs extracts no device (4.1).
- The SLVT share moves between 5% and 18% from one repair run to the next (r19, 4.2).
- The layout flow repairs the scan inputs for hold against an input 25 ps early (r12, 4.3).
- A third of the west pins leave with a short jog (DR-27, 4.4).
- The GDS holds the SRAMs as empty cells, and the timing models leave output OCV to the level above (4.5).
- equiv and rtl compare the netlist with scan_en at 0 (4.6).
- At most 12 bench runs, and a short `rst_n` pulse is not shown to fail (DR-37, r20, 5.1).
- Surviving mutants change nothing at the ports, by reasoning (r09, r25, 5.2).
- A near-duplicate fault in the duplicate compare is not seen at the ports (5.3).
- The internal reset assertion runs in the bench's own build, not at sign-off (5.4).

## Repository

| Folder | Contents |
|---|---|
| `doc/` | the specification, interface, bank map, survivor count, design review, integration notes, flow notes, release history and open items |
| `rtl/` | the SystemVerilog RTL, one module per file |
| `eco/` | the ECO stage's layout scripts (metal-only and cell-adding) and the patches of an ECO, none at present |
| `model/` | the bit-exact reference model and its own test |
| `tb/` | the self-checking testbench (held to the locked copies of release 1.4) and the pending list |
| `sim/` | behavioural models of the two SRAM macros for simulation, and the bank enable check bound into the history |
| `constraints/` | the SDC by clock and interface, for modes func and shift |
| `flow/` | flow settings and the floorplan, pin, power-grid, scan, spare cell, placement, clock-tree and routing scripts |
| `tools/` | the make include, synthesis script and tool notes (see `tools/README.rst`) |
| `scripts/` | the release set-up and the project's own checks |
| `signoff/` | the sign-off configurations (the metal-only ECO of the release, the full layout, the cell-adding ECO with its generated frozen table, and the steady-state power windows) and the locked limits |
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
    make eco                   # the ECO of the patches in eco/ on the start release, metal-only (ECO_MODE=metal, the default)
    make eco ECO_MODE=cells    # the same change with new cells, as release 1.2 was made, in build/eco_cells
    make signoff               # the release: make gds, the sign-off run, the power window check, the whole workload's power and the own checks
    make signoff SIGNOFF_ARGS=--record   # the same, renewing runs/signoff.csv
    make signoff-release       # the release bars, against that record
    make signoff-eco           # the sign-off run of the ECO layout and the ECO's own checks
    make power-steady          # the power check alone in the workload's steady-state window (STEADY_CONFIG=signoff/dfse_eco.toml for an ECO layout)
    make power-breakdown       # power of the last sign-off run by kind of cell and by unit, SRAM clock edges against accesses, and leakage by Vt
    make power-breakdown-self-test POWER_RUN=build/signoff/steady_dfse   # damaged copies of that run failing
    make checks                # the own checks alone, on the full layout
    make eco-checks eco-drc    # the own checks and the region DRC on the ECO layout
    make eco-masks             # the layers that differ between the start's GDS and the ECO's, the masks to cut again
    make spare-table           # the spare cell tables of doc/ from the full layout
    make eco-spare-table       # the spare tables of release 1.4, each spare used or free, and the free inventory
    make check-bank-enables    # every bench run with each bank clock gate held to the schedule
    make eco-views             # the ECO layout's views, checked, compared and held to the start release's pins
    make eco-picture           # the ECO layout's picture with the spares that it used marked
    make check-pin-plan        # the pin plan against a copy with two bits swapped, and its table
    make port-distances        # distance from each pin to its port registers
    make integration-figures   # clock insertion, skew and reference arrival of the routed block
    make views                 # hand-off views of the full layout: GDS, LEF, netlists, SPEF, SDC and Liberty
    make check-views           # the views' check, and its damaged copies failing
    make compare-views         # port arcs of each model against the routed block
    make picture               # the layout picture

The test command, which CI runs on every landing, is

    bash .ci/run

It installs its Debian packages, runs the lock, design check and bench with
coverage on the sources, the patched copy's lint, model test and bench with
coverage and mutants, the bench's own build with the assertion on the internal
resets, the flow through placement with its gate, the own checks (the spare table
and the bank enable check on the sources and on the patched copy among them) and
their self-tests, the pin plan's check, the equivalence check of the placed netlist
against the RTL and the early sign-off run, and ends with a line
`ci: N passed, N failed`.
