=============================
Run r04: first whole sign-off
=============================

The routed layout was rebuilt by the Makefile on the frozen outline at commit
``44767fe``, where it came out equal to run r03's layout line for line, and the
whole sign-off command was run on it in both modes and at SS, TT and FF, with
``--record``. The run asked whether the frozen RTL and outline sign off as they
stand.

First run and second run
========================

The first whole run, with ``--record``, passed every check that it could judge, and
failed only where the pending list still held rows for checks that had not been run
before (gatesim, equiv, rtl and record). Its figures were written to
``runs/signoff.csv``. The rows were then removed, and the second whole run, on the
same files, gave the verdict that ``runs/r04_signoff.txt`` holds, SIGNOFF PASS, with 30 checks
passed and frozen, antenna, rebuilt and levels not applicable. The project's own
checks then passed on the same layout: floorplan and scan, the scan shift through all
nine chains of the routed netlist, the outputs after reset, the SLVT share (18.4%)
and the clock tree (clk skew 16.9 ps and insertion 197.1 ps at SS by its own
report).

Figures
=======

The next table gives the main figures of the run. Timing through the macros, power
and IR drop rest on the SRAMs' typical-only views and are estimates.

==============================================  ==================================
Figure                                          Value
==============================================  ==================================
Setup slack, func, SS / TT / FF                 +45.7 / +225.8 / +288.2 ps
Hold slack, func, SS / TT / FF                  +21.7 / +12.4 / +6.9 ps
Setup slack, shift, SS                          +828.9 ps
Clock insertion at SS                           174.4 ps
Clock skew                                      15.0 ps
Registers on port paths from the mean           8.4 ps
Clock slew at TT                                41.0 ps (limit 60)
Power, workload at 1.0 GHz                      71.6 mW (42.2 mW in the macros)
Static IR drop                                  2.98% (20.9 mV, limit 3%)
Router violations, DRC violations               0, 0
Standard cells placed                           45,609 (cell area 6,465 um2)
Utilization                                     54.5%
Wire length                                     277,690 um on M2 to M7
Coverage, lines / branches                      100% / 99.4%
Mutants caught, all / control                   29 of 30 / 17 of 20
==============================================  ==================================

The IR drop is 0.02 points inside its limit with the grid of the plan's section 7
(finding DR-2): M8 every 16.2 um a rail joined to M5 and M6, and M9 at the 50 um
bump pitch fed over each 16 um bump. It is the figure with the least margin.

Notes from the report
=====================

- The drc check ran the flow's deck on 52 of the die's 260 windows, and 33,301
  markers lie in 13 rules that stock blocks break too, which are not judged.
- lvs traced the GDS's metal and vias to the cells' pins with the SRAMs as black
  boxes, and extracted no device, since ASAP7 has no LVS deck.
- equiv and rtl compared the netlist in functional mode only (scan_en at 0), with
  the scan outputs left out.
- The crossings check searched mode func, and listed the reset crossing in mode
  shift with its reason, unverified.
- Four mutants survive: a reorder write enable stuck high during reads, two history
  enables stuck high while idle, and a merge flag whose clear acts only where no
  output reads it. None changes behaviour at the ports in any run.

Rebuild from a clean checkout
=============================

``make signoff NUM_CORES=4`` in a fresh clone of commit ``4e62763``, with an
empty build folder, synthesized, placed, routed and streamed the design again and
gave SIGNOFF PASS with 29 checks passed (lock not applicable, since the clone stood
outside the project's folder), and the own checks passed after it. It took 44
minutes.

The excerpt of the second run's report is ``runs/r04_signoff.txt``, and the routed
picture ``runs/routed.png``, made by ``make picture`` from the routed DEF.
