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

The picture shows the routed block of release 1.4 (run r24), with a box around the
30 spare cells that its metal-only ECO took into use, near the APB registers on the
south edge. The recursion sits in the west and center, and the two macro rows lie
on the north and south edges in the east, each bank's two macros facing each other
across their channel. The pins stand
where the pin plan puts them: samples, coefficients and tentative decisions in the
middle of the west edge, decisions on the east edge, APB, clocks, resets and scan on
the south edge.

## Status

The block is **signed off** as **release 1.4**, commit `6bbd2ba`, a metal-only
functional ECO on the routed layout of release 1.3 that brings every port up
disabled (register revision 4). Its whole sign-off run with the release bars gave
SIGNOFF PASS in a clean checkout of that commit, with the ECO stage run from
scratch (run r27), against the record of run r25 on the same routed DEF, and the
project's own checks passed. The pending list (`tb/pending`) holds no item.

The sources in `rtl/`, `model/` and `tb/` hold release 1.4's function, and the bench,
its reference model and its case files are held to the locked copies of release
1.4. `make gds` builds the full layout of these sources, which is the next
base-layer revision's, and `git checkout 6bbd2ba && make eco` rebuilds release 1.4.
With no patch in `eco/`, `make eco` on these sources repeats release 1.4's change on
release 1.3's layout.

After the first sign-off (run r04) the RTL was changed for findings DR-20 to DR-23
of the design review, and after the second (run r06) for DR-24. The power grid was
strengthened for DR-25. The pin plan was reviewed before its script was written
(DR-26 to DR-33), the register change of release 1.2 before its RTL was written
(DR-34 to DR-38), the bank clock gates of release 1.3 before theirs (DR-39 to
DR-42), and register revision 4 with the metal-only ECO plan before the patch was
written (DR-43 to DR-46). The outline stayed frozen: die 198.969 x 125.856 um, core
194.886 x 121.500 um, derived in the specification, section 6. The survivor count
stays at M = 8.

## Release 1.4

Release 1.4 brings the ports up disabled. CTRL.PORT_EN and the core's copy of the
configuration reset to 0x00, so that the PCS receives no decision of a port until
software enables it, once that port's equalizer has converged, and ID reads
0xDF5E0804 (register revision 4). The interface specification, sections 3.2, 6, 7.2
and 8, gives the change, and the integration notes, section 11, the bring-up
sequence. Latencies, schedule, pins, outline and the clk-domain reset are those of
release 1.3.

| Register | Release 1.3 | Release 1.4 |
|---|---|---|
| ID | 0xDF5E0803 (revision 3) | 0xDF5E0804 (revision 4) |
| CTRL | resets to 0x000000FF, every port enabled after power-up and after an APB reset | resets to 0x00000000, every port disabled after power-up and from clk edge c of an APB reset |

The base masks of release 1.3 are kept. The change is made in metal alone on that
release's spare cells, with no cell added, removed, moved or resized, fill
included. The RTL patch and the patch of the reference model and bench were in
`eco/` at that commit, and the sources hold them since. The ECO stage's metal-only mode (`ECO_MODE=metal`, the default; flow notes,
section 2.4) rebuilds release 1.3 from its commit, derives each changed register's
new next state from nets that release 1.3's routed netlist already has, binds the
gates to the nearest free spares, moves the inputs of gates that then drive nothing
to a tie net, and routes the touched nets alone (run r24). The cell-adding mode of
release 1.2 stays available as `ECO_MODE=cells`.

The change set has 19 registers: `u_cdc.port_enable[7:0]`, `u_regs.ctrl[7:0]` and
`u_regs.read_data[2:0]`, which loads the ID's revision. They took 30 spares in the
four clusters nearest to the APB registers, and four inverters that no longer drive
anything had their inputs moved to the tie net of cluster 0 and their outputs left
open. The next table gives the spares used by master and cluster
(`doc/spare_cells_eco_status.csv` gives each spare and its use, and the integration
notes, section 2.4, the free inventory: 462 of 493 cells).

| Master | Cluster 0 | Cluster 2 | Cluster 3 | Cluster 4 | Total |
|---|---|---|---|---|---|
| `AO22x1_ASAP7_75t_L` | 1 | 1 | 1 | 1 | 4 |
| `AOI22x1_ASAP7_75t_L` | 1 |  | 1 |  | 2 |
| `INVx1_ASAP7_75t_L` | 2 |  | 2 | 2 | 6 |
| `INVx1_ASAP7_75t_SL` | 1 |  | 1 |  | 2 |
| `INVx4_ASAP7_75t_SL` | 1 |  | 1 |  | 2 |
| `NAND2x1_ASAP7_75t_L` | 1 |  | 1 |  | 2 |
| `NAND2x1_ASAP7_75t_SL` | 1 |  | 1 |  | 2 |
| `NOR2x1_ASAP7_75t_L` | 1 |  | 1 | 1 | 3 |
| `NOR2x1_ASAP7_75t_SL` | 1 |  | 1 | 1 | 3 |
| `OAI21x1_ASAP7_75t_L` | 1 |  | 1 |  | 2 |
| `OAI22x1_ASAP7_75t_L` | 1 |  | 1 |  | 2 |
| Total | 12 | 1 | 12 | 5 | 30 |

The router rewired 58 nets, with 1,402 um of wire on M2 to M7 and none on M1, M8 or
M9. The layers that differ between the GDS of release 1.3 and that of release 1.4
(`make eco-masks`, run r24) are the masks that the ECO cuts again:

- metals M2, M3, M4, M5, M6 and M7;
- vias V1, V2, V3, V4, V5 and V6.

No layer below M1, nor M1, M8, M9, V7 or V8, differs.

The next table gives the figures of release 1.4 against release 1.3. Release 1.3's
come from run r20 at `3830abf`, except setup at FF and at the `port_enable` data
pins, which come from the timing report of release 1.3's last sign-off run kept in
the build, a run without a record of its own. Release 1.4's come from runs r25 at
`0c717e0` and r27 at `6bbd2ba`, and setup at the `port_enable` pins from run r24 at
`276e5cb`. Steady state comes from runs r23 at `bde7e44` and r26 at `d662370`.

| Figure | Release 1.3 | Release 1.4 |
|---|---|---|
| Cells added, removed, moved, resized | | 0, 0, 0, 0 |
| Setup slack at SS, TT, FF (ps) | +36.6, +297.3, +433.8 | +36.6, +297.3, +433.8 |
| Hold slack at SS, FF (ps) | +26.6, +7.1 | +26.6, +7.1 |
| Shift setup at SS (ps) | +839.1 | +776.3 |
| Setup at the patched `port_enable` data pins, SS (ps) | +731.6 | +585.9 |
| Clock slew at TT (ps) | 42.3 | 42.3 |
| Power on the bench's workload (mW), an estimate | 63.89 | 62.60 |
| Power in steady state (mW), an estimate | 66.91 | 66.94 |
| IR drop VDD, VSS (%), an estimate | 1.11, 1.32 | 1.06, 1.31 |
| Latency final, tentative (cycles); symbols per kcycle | 896, 10; 1000 | 896, 10; 1000 |
| Synthesized cells; placed cells; SLVT share | 41,640; 46,556; 9.5% | 41,914; 46,556; 9.5% |
| Wire length (um) | 292,040 | 293,366 |
| Coverage of lines, branches | 100%, 100% | 100%, 100% |
| Mutants, default draw, seed 2, seed 3 | 29/30 18/20, 29/30 19/20, 27/30 19/20 | 29/30 18/20, 29/30 19/20, 27/30 19/20 |
| Gate simulation | 24 of 24 | 24 of 24 |

The shift loss is the worst shift path, which now runs through a spare into
`u_cdc.port_enable[1]`. The workload power is lower because the patched bench keeps
the ports disabled for its first 558 cycles. The synthesized count is that of the
patched RTL, which the equivalence check compares with the layout. Release 1.3's
setup at FF is given as +341.7 ps in run r20's record, and its kept timing report
gives +433.8 ps on the same routed DEF.

The release run ended (`runs/r27_release.txt`):

    PASS  frozen       11 of 11 items passed, 137 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  faults       4 of 4 items passed, 256 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS dfse_eco: 31 passed; not applicable: antenna, rebuilt, levels

`make eco-views` in the same checkout built the views of release 1.4, caught each
of the eight damaged copies, compared the models with the block, and found the
abstract's 212 pins equal to release 1.3's shape by shape (run r27).

Each release rebuilds from its commit, in a clean checkout with an empty build
folder, to the routed DEF whose SHA-256 is given:

| Release | Commands | Routed DEF SHA-256 | Rebuilt in |
|---|---|---|---|
| 1.0 | `git checkout 75967e8 && make gds NUM_CORES=4` | `7a714eedca43e637047b4084b3ede2e84f120a2810047f7619236806a204730f` (`build/layout/dfse_final.def`) | r11, r14 |
| 1.1 | `git checkout 31878cc && make gds NUM_CORES=4` | `028af9c89fa037d7c15abe54fcf23441b0bae662d816f4f2687df9f6b2090c0b` (`build/layout/dfse_final.def`) | r15 to r17 (ECO base) |
| 1.2 | `git checkout 73ddb37 && make eco` | `3383bffeacff780b5b4805d71af0d8bed8e519e0ae9d76a5952b037226cc29ec` (`build/eco/layout/dfse_final.def`) | r15 to r17 |
| 1.3 | `git checkout f5e1b67 && make gds NUM_CORES=4` | `a8fbb84ba199ef5a3c9101ae1adc0a4e13308c32c660504f5a23ecfd04bf08e8` (`build/layout/dfse_final.def`) | r20, r22, r24 to r27 (ECO base) |
| 1.4 | `git checkout 6bbd2ba && make eco` | `27aa28b54a1128d15bd45a7926fe06e8d3fab84baad42eb532e4f2b7056c5e6e` (`build/eco/layout/dfse_final.def`) | r24, r25, r27 |

`make eco` needs the clone's history, since it rebuilds its start release from that
release's commit, and it stops with a message in a shallow clone.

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
| Setup slack at SS, TT, FF (ps) | +51.4, +296.2, +338.9 | +36.6, +297.3, +341.7 (+433.8 in the kept report, see release 1.4) |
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
shape (run r22). Release 1.3 is the start of release 1.4's ECO, and its rebuild
command and checksum are in the table of release 1.4.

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

## Open items and known weaknesses

- Power in steady state is 66.94 mW for release 1.4 and 66.91 mW for release 1.3
  (runs r26 and r23), 1.9 mW above the goal of 65.0 mW, which judges the bench's
  workload. The workload's start-up, in which the bank pairs idle longer, keeps its
  figure below the goal. The window of release 1.4 is one schedule period at the
  end of its workload, since its bench enables the ports later, and that of release
  1.3 two periods.
- A port enabled, or restarted, at the clk edge that captures one of its samples
  processes that sample from the survivors that it held when disabled, and takes
  the start state only at its next sample (DR-43). The interface specification
  gives the outcome, and software keeps the port's slots idle during the write. The
  RTL is unchanged, since a fix is no metal-only change. A RESTART write held
  across an APB reset can restart its port twice (DR-45).
- The metal-only ECO stage derives patches of at most two spare gates for each
  changed register, over at most 20 leaves, from the shapes INV, NAND2, NOR2, AND2
  and OR2 that the spare masters can take, inputs paired or tied included. A change
  beyond that needs a gate-level patch in `eco/`, which the stage does not yet read.
  Timing misses would be mended by rerouting or spare buffers by hand, since the
  stage runs no repair. The gates were bound to the nearest spares, which cost the
  patched `port_enable` registers 146 ps of their 732 ps of setup slack, and the
  worst shift-mode path 62.8 ps.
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
- The drc check draws its windows by content and may miss those of an ECO, so the
  project's region check (the platform's deck on the box of the new or rewired cells
  in both layouts) stands in for them: on release 1.2 for three of four windows
  (runs r15 and r16), and on release 1.4 for the box of the 30 spares and 19
  registers, where the ECO adds 20 markers of two parallel-run rules that release
  1.3 breaks 4,138 times in the same box (runs r24 and r25). The draws of seeds 1
  to 40 were not repeated on release 1.4.
- The ECO stage serves changes that keep every register and its name. A patch that
  adds or removes a register would need the scan chains and the clock tree to take
  it, which the stage does not do (flow notes, section 2.1). The committed frozen
  table of the cell-adding mode (`signoff/dfse_eco_frozen.toml`) is that of its last
  run, release 1.4's change made with new cells on release 1.3 (60 added, 34
  removed), which was not released.
- The SLVT share moves between 5% and 18% from one run of the repair to the next
  with little change in slack (run r19). It is 9.5% in releases 1.3 and 1.4.
- The design check allows at most 12 bench runs, so the directed cases of releases
  1.2 and 1.4 run inside the runs `apb`, `tags`, `enable` and `resets` rather than in
  runs of their own. A `rst_n` pulse shorter than the specified 30 ns is not shown to fail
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
  level that never occurs, and a bank read enable while its data is unused. The
  same survivors remain on release 1.4's patched sources (run r25). With the bank
  clock gates, a bank enable stuck high also opens that pair's gate in idle cycles,
  which costs power that the bench does not measure. The bank enable check catches
  it, and a fault of each sign-off configuration keeps that so.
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
  committed tables `doc/spare_cells.csv` (the full layout, every spare free) and
  `doc/spare_cells_eco.csv` (release 1.4, 31 cells used) hold while the placement
  repeats, and `make spare-table` and `make eco-spare-table` must be run again
  after a change that moves the clusters or takes other spares.
- equiv and rtl compare the netlist with scan_en at 0. The scan chains are checked
  by the project's own shift simulation, not by the sign-off command.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | the specification, interface, bank map, survivor count, design review, integration notes and flow notes |
| `rtl/` | the SystemVerilog RTL, one module per file |
| `eco/` | the ECO stage's layout scripts (metal-only and cell-adding) and the patches of an ECO, none at present |
| `model/` | the bit-exact reference model and its own test |
| `tb/` | the self-checking testbench (held to the locked copies of release 1.2) and the pending list |
| `sim/` | behavioural models of the two SRAM macros for simulation, and the bank enable check bound into the history |
| `constraints/` | the SDC by clock and interface, for modes func and shift |
| `flow/` | flow settings and the floorplan, pin, power-grid, scan, spare cell, placement, clock-tree and routing scripts |
| `tools/` | the make include, synthesis script and tool notes (see `tools/README.rst`) |
| `scripts/` | the release set-up and the project's own checks |
| `signoff/` | the sign-off configurations (the metal-only ECO of the release, the full layout, the cell-adding ECO with its generated frozen table, and the steady-state power windows) and the locked limits |
| `tests/` | test inputs (`tests/cases/`), fault patches and the own checks' test tops |
| `runs/` | the runs table, run records, sign-off excerpts and the layout pictures |

## Tools

The tools that `tools/README.rst` lists, the open flow (OpenROAD-flow-scripts with
its ASAP7 platform, and OpenROAD for the pictures), Verilator, Python 3, Tcl, GNU
make, docutils and pngquant, and the machine's `signoff` command, which is the
project's sign-off: only its SIGNOFF PASS signs the block off.

## Building and testing

    make synth place           # synthesis and the flow through detailed placement
    make gds                   # clock tree, routing, power recovery, fill and the merged GDS of the sources (release 1.3)
    make eco                   # the ECO of the patches in eco/ on the start release, metal-only (ECO_MODE=metal, the default)
    make eco ECO_MODE=cells    # the same change with new cells, as release 1.2 was made, in build/eco_cells
    make signoff               # the release: make eco, the sign-off run of the ECO layout and the ECO's own checks
    make signoff SIGNOFF_ARGS=--record   # the same, renewing runs/signoff.csv
    make signoff-release       # the release bars, against that record
    make signoff-base          # the sign-off run and own checks of the full layout of make gds
    make power-steady          # power in the workload's steady-state window (STEADY_CONFIG=signoff/dfse_eco_steady.toml for the release)
    make power-breakdown       # power of the last sign-off run by kind of cell and by unit, SRAM clock edges against accesses, and leakage by Vt
    make power-breakdown-self-test POWER_RUN=build/signoff/dfse_eco_steady   # damaged copies of that run failing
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
their self-tests, the pin plan's check, the equivalence check of the
placed netlist against the RTL and the early sign-off run, and ends with a line
`ci: N passed, N failed`.
