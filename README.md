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

The picture shows the routed block (run r06). The recursion sits in the west and
center, and the two macro rows lie on the north and south edges in the east, each
bank's two macros facing each other across their channel.

## Status

The block is **signed off**: the whole sign-off run on the routed layout gave
SIGNOFF PASS (run r06, layout at commit `86ab4f1`), with 29 checks passed and five
not applicable, and the project's own checks passed on the same layout. `make
signoff` in a clean checkout of commit `8a93ca5` rebuilt the same layout and gave
SIGNOFF PASS again (run r07). The pending list is empty.

The RTL was changed after the first sign-off (run r04) for findings DR-20 to DR-23
of the design review: duplicate survivors are removed, the row of a start sample
points at survivor 0, each reset is taken at a clock edge, and the numeric scale at
the equalizer boundary is stated. The outline stayed frozen: die 198.969 x 125.856
um, core 194.886 x 121.500 um, derived in the specification, section 6. The survivor
count stays at M = 8. The survivor count document, section 5, gives the count, both
readings of the sizing rule and the review of the change to M = 9.

## Targets and measured results

Each figure names the run that made it (records in `runs/`) and its commit. Figures
that rest on the SRAMs' typical-only views (timing through the macros, power and IR
drop) are estimates.

| Target (specification) | Measured | Run, commit | State |
|---|---|---|---|
| Core clock 1.0 GHz at SS, 30 ps setup uncertainty, 5% OCV (10% on SRAMs) | setup slack +27.7 ps at SS, +297.6 at TT, +428.1 at FF (SRAM paths estimates) | r06, `86ab4f1` | met |
| Hold at SS and FF, 8 ps uncertainty | +18.3 ps at SS, +9.0 ps at FF | r06, `86ab4f1` | met |
| Mode shift at 10 ns | setup +803.1 ps, hold +9.0 ps | r06, `86ab4f1` | met |
| Port budgets (400, 450, 500 ps; APB 4 ns) | sdc and slack checks pass; port registers 11.8 ps from the mean clock | r06, `86ab4f1` | met |
| Sample to final decision exactly 896 cycles, every port | 896 min, 896 max | r06, `86ab4f1` | met |
| Sample to tentative decision at most 12 cycles | 10 | r06, `86ab4f1` | met |
| One 4D symbol a cycle | 1000 symbols per kcycle | r06, `86ab4f1` | met |
| Rectangle 1.6:1, 50% starting utilization | die 198.969 x 125.856 um, core 194.886 x 121.500 um (1.604:1), frozen | r06, `86ab4f1` | met |
| Pin sides, macro rows and orientation | floorplan and scan check passed | r06, `86ab4f1` | met |
| Signals on M1 to M7, M8 and M9 for power | wires on M2 to M7 only, none on M8 or M9 | r06, `86ab4f1` | met |
| SLVT at most 32% of cells | 6.0% | r06, `86ab4f1` | met |
| Clock slew at most 60 ps at TT | 38.6 ps, skew 24.3 ps | r06, `86ab4f1` | met |
| Static IR drop at most 3% per rail | 2.80% VDD (19.6 mV), 2.33% VSS, an estimate | r06, `86ab4f1` | met, 0.2 points of margin |
| DRC, LVS, routing | 0 violations (drc on 52 of 260 windows), lvs clean | r06, `86ab4f1` | met |
| About 48,000 placed cells | 42,513 synthesized, 47,083 placed | r05, r06 | M = 8 kept |
| Coverage 90% of lines and branches | 100% lines, 100% branches | r06, `86ab4f1` | met |
| Mutants caught 85% (control 70%) | 29 of 30, 18 of 20 | r07, `8a93ca5` | met |

## Open items and known weaknesses

- The survivor count rests on a reading of the plan's sizing rule: taken literally
  (first synthesis count against 48,000) it gives M = 9, which a 14-level select
  would allow. M = 8 was kept on the basis of placed cells including the SRAM-input
  hold buffers (finding DR-15, survivor count document, section 5).
- The static IR drop (2.80%) rests on the SRAMs' typical-only power views. Hold at
  the SRAM data inputs rests on their typical-only timing views, so the flow repairs
  those inputs with 10 ps more hold uncertainty than the sign-off constraints.
- The drc check covers 52 of the die's 260 windows. ASAP7 has no LVS deck, so lvs
  traces metal to the cells' pins and extracts no device.
- Three mutants survive that change no behaviour at the ports: a reorder write
  enable stuck high during reads, a history bank enable stuck high while idle, and a
  merge flag whose clear matters only where no output reads it.
- A fault in the duplicate compare that removes a survivor differing from one ahead
  only by 0 against +2 in one pair of its oldest decision is not seen at the ports
  at moderate noise. In 800,000 model symbols a channel chosen for it changed the
  outputs only where 15 to 61% of the final decisions were already wrong. Bench run
  `bursts` catches the same compare keeping an exact duplicate. Its seed (21) was
  found by a search, and only about half of the seeds tried catch it, so a change
  to the bench's random draws can lose the catch.
- 61 stage-3 index bits of the select network are constant by their place in the
  network, and synthesis keeps their flops under its keep-registers policy.
- The ports do not show which pclk cycle a STATUS read samples, so the bench checks
  that a set wins over a clear in the same cycle only through the order of events.
- The hand-off GDS holds the SRAMs as empty cells, since the kit ships no layout
  for them. The timing models are written for mode func only, and leave the 5% OCV
  to the level above. The abstract obstructs the whole die on every layer.
- The assertion that the internal resets change only at a clock edge reaches inside
  the design, which the sign-off bench may not do, so it runs in the bench's own
  build (`tb/run.sh`, in CI) and not in the sign-off run.
- equiv and rtl compare the netlist with scan_en at 0. The scan chains are checked
  by the project's own shift simulation, not by the sign-off command.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | the specification, interface, bank map, survivor count and design review |
| `rtl/` | the SystemVerilog RTL, one module per file |
| `model/` | the bit-exact reference model and its own test |
| `tb/` | the self-checking testbench |
| `sim/` | behavioural models of the two SRAM macros for simulation |
| `constraints/` | the SDC by clock and interface, for modes func and shift |
| `flow/` | flow settings and the floorplan, pin, power-grid, scan, placement, clock-tree and routing scripts |
| `tools/` | the make include, synthesis script and tool notes (see `tools/README.rst`) |
| `scripts/` | the release set-up and the project's own checks |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `tests/` | test inputs (`tests/cases/`), fault patches and the own checks' test tops |
| `runs/` | the runs table, run records, sign-off excerpts and the layout pictures |

## Tools

The tools that `tools/README.rst` lists, the open flow (OpenROAD-flow-scripts with
its ASAP7 platform, and OpenROAD for the pictures), Verilator, Python 3, Tcl, GNU
make, docutils and pngquant, and the machine's `signoff` command, which is the
project's sign-off: only its SIGNOFF PASS signs the block off.

## Building and testing

    make synth place           # synthesis and the flow through detailed placement
    make gds                   # clock tree, routing, fill and the merged GDS
    make signoff               # the whole sign-off run, then the own checks
    make checks                # the own checks alone
    make views                 # hand-off views: GDS, LEF, Liberty at SS, TT, FF, netlist, SPEF, SDC
    make picture               # the layout picture

The test command, which CI runs on every landing, is

    bash .ci/run

It installs its Debian packages, runs the bench with coverage and mutants, the
bench's own build with the assertion on the internal resets, the flow
through placement with its gate, the own checks and their self-tests, the
equivalence check of the placed netlist against the RTL and the early sign-off run,
and ends with a line `ci: N passed, N failed`.
