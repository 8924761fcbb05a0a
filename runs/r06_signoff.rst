==========================================================
Run r06: whole sign-off of the RTL after the review fixes
==========================================================

The layout of run r05 was rebuilt from the floorplan at commit ``86ab4f1``, with the
SRAM data inputs repaired for hold against 18 ps of uncertainty, and the whole
sign-off command was run on it in both modes and at SS, TT and FF, with
``--record``. The run asked whether the RTL with findings DR-20 to DR-23 fixed signs
off on the frozen outline.

Result
======

The run gave SIGNOFF PASS with 29 checks passed and frozen, antenna, rebuilt, levels
and record not applicable (record because the run wrote ``runs/signoff.csv``). The
project's own checks then passed on the same layout: floorplan and scan, the scan
shift through all nine chains of the routed netlist, the outputs after reset, the
SLVT share (6.0%) and the clock tree (clk skew 24.3 ps and insertion 201.0 ps at SS
by its own report). The excerpt of the report is ``runs/r06_signoff.txt``.

The hold repair did what run r05 asked of it. The SRAM data inputs left the list of
worst hold paths, and the worst hold at FF is now a scan path at 9.0 ps.

Figures
=======

The next table gives the main figures against run r04. Timing through the macros,
power and IR drop rest on the SRAMs' typical-only views and are estimates.

==============================================  ====================  ====================
Figure                                          r04                   r06
==============================================  ====================  ====================
Setup slack, func, SS / TT / FF (ps)            +45.7 / +225.8 /      +27.7 / +297.6 /
                                                +288.2                +428.1
Hold slack, func, SS / TT / FF (ps)             +21.7 / +12.4 / +6.9  +18.3 / +14.0 / +9.0
Setup slack, shift, SS (ps)                     +828.9                +803.1
Clock slew at TT (ps, limit 60)                 41.0                  38.6
Port registers from the mean clock, SS (ps)     8.4                   11.8
Power, workload at 1.0 GHz (mW)                 71.6                  72.4
Static IR drop, VDD / VSS (limit 3%)            2.98% /               2.80% / 2.33%
Synthesized cells                               41,403                42,513
Standard cells placed                           45,609                47,083
Cell area (um2)                                 6,465                 6,678
Wire length (um)                                277,690               303,510
Router and DRC violations                       0, 0                  0, 0
Coverage, lines / branches                      100% / 99.4%          100% / 100%
Mutants caught, all / control                   29 of 30 / 17 of 20   28 of 30 / 18 of 20
==============================================  ====================  ====================

The worst setup path at SS runs from stage 2's pattern sums into the first compare
level of stage 3 (``s2_pattern_sum[271]`` to ``s3_group[416]``). Stage 1, the
tightest stage after placement in run r05, is no longer the worst after routing.

Notes from the report
=====================

- The drc check ran the flow's deck on 52 of the die's 260 windows, and 33,332
  markers lie in 13 rules that stock blocks break too, which are not judged.
- lvs traced the GDS's metal and vias to the cells' pins with the SRAMs as black
  boxes, and extracted no device, since ASAP7 has no LVS deck.
- equiv and rtl compared the netlist in functional mode only (scan_en at 0).
- Four mutants survive. Three are those of run r04 (a reorder write enable and a
  history bank enable stuck high, and the merge flag's clear), which change nothing
  at the ports. The fourth, mutant 26, inverts one bit of survivor 2's oldest
  decision in the duplicate compare (README, open items).
- The bench that this run used was the working copy of the time, with a test for
  mutant 26 in progress. The clean rebuild below settles the committed bench.

Rebuild from a clean checkout (run r07)
=======================================

A fresh clone of commit ``c3039e4`` with an empty build folder ran ``make gds
NUM_CORES=4`` in 3 minutes 49 seconds, and wrote a routed DEF whose checksum equals
this run's. The clone was then brought to commit ``8a93ca5``, which adds the bench
run ``bursts`` and changes no layout input, and ``make signoff NUM_CORES=4`` found
every stage up to date and ran the sign-off command and the own checks in 42
minutes 48 seconds.

It gave SIGNOFF PASS with 29 checks passed, record among them, and lock not
applicable, since the clone stood outside the project's folder. Every figure equals
this run's except the mutants, now 29 of 30 and 18 of 20 caught, with survivors 16,
91 and 100 (run ``bursts`` catches mutant 26). The own checks passed.
