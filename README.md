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

The picture shows the routed block (run r04). The recursion sits in the west and
center, and the two macro rows lie on the north and south edges in the east, each
bank's two macros facing each other across their channel.

## Status

The block is **signed off**: the whole sign-off run on the routed layout of the
frozen RTL gave SIGNOFF PASS (run r04, commit `44767fe`), with 30 checks passed and
four not applicable, and the project's own checks passed on the same layout. The
pending list is empty.

The RTL is frozen at commit `d10dc32` (its last change is commit `0fdccc5`), and the
outline with it: die 198.969 x 125.856 um, core 194.886 x 121.500 um, derived in
the specification, section 6. The survivor count stays at M = 8. The survivor count
document, section 5, gives the count, both readings of the sizing rule and the
review of the change to M = 9.

## Targets and measured results

Each figure names the run that made it (records in `runs/`) and its commit. Figures
that rest on the SRAMs' typical-only views (timing through the macros, power and IR
drop) are estimates.

| Target (specification) | Measured | Run, commit | State |
|---|---|---|---|
| Core clock 1.0 GHz at SS, 30 ps setup uncertainty, 5% OCV (10% on SRAMs) | setup slack +45.7 ps at SS, +225.8 at TT, +288.2 at FF (SRAM paths estimates) | r04, `44767fe` | met |
| Hold at SS and FF, 8 ps uncertainty | +21.7 ps at SS, +6.9 ps at FF | r04, `44767fe` | met |
| Mode shift at 10 ns | setup +828.9 ps, hold +6.9 ps | r04, `44767fe` | met |
| Port budgets (400, 450, 500 ps; APB 4 ns) | sdc and slack checks pass; port registers 8.4 ps from the mean clock | r04, `44767fe` | met |
| Sample to final decision exactly 896 cycles, every port | 896 min, 896 max | r04, `44767fe` | met |
| Sample to tentative decision at most 12 cycles | 10 | r04, `44767fe` | met |
| One 4D symbol a cycle | 1000 symbols per kcycle | r04, `44767fe` | met |
| Rectangle 1.6:1, 50% starting utilization | die 198.969 x 125.856 um, core 194.886 x 121.500 um (1.604:1), frozen | r04, `44767fe` | met |
| Pin sides, macro rows and orientation | floorplan and scan check passed | r04, `44767fe` | met |
| Signals on M1 to M7, M8 and M9 for power | wires on M2 to M7 only, none on M8 or M9 | r04, `44767fe` | met |
| SLVT at most 32% of cells | 18.4% | r04, `44767fe` | met |
| Clock slew at most 60 ps at TT | 41.0 ps, skew 15.0 ps | r04, `44767fe` | met |
| Static IR drop at most 3% per rail | 2.98% (20.9 mV), an estimate | r04, `44767fe` | met, 0.02 points of margin |
| DRC, LVS, routing | 0 violations (drc on 52 of 260 windows), lvs clean | r04, `44767fe` | met |
| About 48,000 placed cells | 41,403 synthesized, 45,609 placed | r01, r04 | M = 8 kept |
| Coverage 90% of lines and branches | 100% lines, 99.4% branches | r04, `44767fe` | met |
| Mutants caught 85% (control 70%) | 29 of 30, 17 of 20 | r04, `44767fe` | met |

## Open items and known weaknesses

- The survivor count rests on a reading of the plan's sizing rule: taken literally
  (first synthesis count against 48,000) it gives M = 9, which a 14-level select
  would allow. M = 8 was kept on the basis of placed cells including the SRAM-input
  hold buffers (finding DR-15, survivor count document, section 5).
- The static IR drop passes with 0.02 points of margin, and rests on the SRAMs'
  typical-only power views.
- The drc check covers 52 of the die's 260 windows. ASAP7 has no LVS deck, so lvs
  traces metal to the cells' pins and extracts no device.
- Four mutants survive that change no behaviour at the ports: a reorder write
  enable stuck high during reads, two history bank enables stuck high while idle,
  and a merge flag whose clear matters only where no output reads it. One branch of
  the RTL (`dfse_extend.sv`, line 301) is not reached.
- 61 stage-3 index bits of the select network are constant by their place in the
  network, and synthesis keeps their flops under its keep-registers policy.
- The ports do not show which pclk cycle a STATUS read samples, so the bench checks
  that a set wins over a clear in the same cycle only through the order of events.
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
    make picture               # the layout picture

The test command, which CI runs on every landing, is

    bash .ci/run

It installs its Debian packages, runs the bench with coverage and mutants, the flow
through placement with its gate, the own checks and their self-tests, the
equivalence check of the placed netlist against the RTL and the early sign-off run,
and ends with a line `ci: N passed, N failed`.
