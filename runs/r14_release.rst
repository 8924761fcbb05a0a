=============================================
Run r14: release 1.1, bars and hand-off views
=============================================

Release 1.1 was built and judged from a clean checkout of commit ``31878cc``, in a new
clone with an empty build folder, with::

    make signoff-release NUM_CORES=4
    make views check-views compare-views NUM_CORES=4

The record that the release is compared with was renewed in run r12 on the same
layout inputs. The clone wrote a routed DEF whose SHA-256 equals run r12's,
``028af9c89fa037d7c15abe54fcf23441b0bae662d816f4f2687df9f6b2090c0b``.

Sign-off
========

The run gave SIGNOFF PASS with 30 checks passed, lock among them, and frozen,
antenna, rebuilt and levels not applicable. Nothing was open: the pending list is
empty, and the release bars left every check in. The record check passed 19 of 19
figures against run r12, and the faults check passed both of the project's faults.
The own checks then passed on the same layout::

    floorplan check: PASS
    check-pin-plan: swapped bits caught: FAIL plan: smp_data[3] lies at 74.076 um on M4, 0.042 um from the west edge, not at 73.692 um on M4
    scan shift: PASS, 9 chains of 897i 898 898 898 898 898 898 898 75i flops shifted (build/layout/dfse_final.v)
    reset states: PASS, no unknown output after either reset and taps zero after the core reset (rtl, build/syn/dfse.v)
    SLVT share: PASS, 17.9% within 32%, 8457 of 47125 cells (LVT 38668, SLVT 8457; left out: 10 macro, 68593 physical) in build/layout/dfse_final.def
    clock tree: PASS, clk skew 23.3 insertion 210.7, pclk skew 1.2 insertion 49.5 ps at corner slow
    constant flops: PASS

The last lines of the report were::

    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       2 of 2 items passed, 146 s
    PASS  record       19 of 19 items passed, 0 s
    figures: bench_symbols_per_kcycle=1000 bench_final_latency_min=896 bench_final_latency_max=896
      bench_tentative_latency_max=10 synth_cells=41965 die_area_um2=25041 core_area_um2=23679
      cell_area_um2=6604.2 wire_length_um=2.9841e+05 power_mw=72.37 period_ns=1
      setup_slack_ns=0.05135 hold_slack_ns=0.008606 timed_endpoints=30428 exceptions=8
      excepted_endpoints=136 max_delays_ns=1
    SIGNOFF PASS dfse: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The whole excerpt is ``runs/r14_release.txt``. The build and the sign-off took 39
minutes on four threads, beside the drc draws of run r13, and the views 3 minutes
more. Every figure equals run r12's.

Hand-off views
==============

``make views`` wrote the next files in ``build/views``. Each timing model was written
by a tool run of its own, with only its corner's libraries loaded.

=====================  ========  =============================================
File                   Size      Contents
=====================  ========  =============================================
``dfse.gds``           62 MB     routed and merged layout, SRAMs as empty cells
``dfse.v``             5.6 MB    netlist without taps, fill and decaps
``dfse.pg.v``          6.9 MB    the same with supply connections
``dfse.lef``           45 KB     abstract, pins as the pin plan places them
``dfse.spef``          48 MB     parasitics, one extraction for every corner
``dfse_func.sdc``      89 KB     constraints of mode func
``dfse_shift.sdc``     89 KB     constraints of mode shift
``dfse_func_SS.lib``   516 KB    timing model, mode func at SS
``dfse_func_TT.lib``   520 KB    timing model, mode func at TT
``dfse_func_FF.lib``   517 KB    timing model, mode func at FF
``dfse_shift_SS.lib``  516 KB    timing model, mode shift at SS
``dfse_shift_TT.lib``  520 KB    timing model, mode shift at TT
``dfse_shift_FF.lib``  517 KB    timing model, mode shift at FF
=====================  ========  =============================================

The views' check passed with these lines::

    readback: dfse_func.sdc at FF, 2 clocks, worst setup slack 341.3 ps, worst hold slack 8.6 ps
    readback: dfse_shift.sdc at FF, 2 clocks, worst setup slack 915.5 ps, worst hold slack 8.6 ps
    views: the abstract places all 210 signal pins where the pin plan puts them
    views: VDD is a pin on 4 M9 straps of the layout
    views: VSS is a pin on 4 M9 straps of the layout
    views: the abstract and the netlist agree on 210 signal pins, and no obstruction covers any of 218 pin shapes

Each of the eight damaged copies failed with its own message, the new one among
them::

    check-views: swapped caught: Error: views_check.tcl, 276 views_check.tcl: pin smp_data[3] of dfse.lef lies at 74076 nm on M4, not at 73692 nm on M4 at the west edge as the pin plan places it

``make compare-views`` gave the table of the integration notes, section 8: setup and
hold of the models equal the block's, and the block's output delays exceed the
models' by the 5% derate.

Release 1.0 rebuilt
===================

A second clean clone, brought to commit ``75967e8`` with an empty build folder, ran
``make gds NUM_CORES=4`` in 3 minutes and wrote a routed DEF with SHA-256
``7a714eedca43e637047b4084b3ede2e84f120a2810047f7619236806a204730f``, that of runs
r08 and r11. Its sign-off and views were not run again.

What was not checked
====================

- The release run's drc drew the command's default 52 windows. The whole die is
  taken up in run r13.
