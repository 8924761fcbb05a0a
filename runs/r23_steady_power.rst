==============================================
Run r23: power of release 1.3 in steady state
==============================================

Run r23 measured the power of release 1.3 in steady state, beside its figure on
the whole workload. The layout was that of release 1.3 (commit ``f5e1b67``, routed
DEF ``a8fbb84b...08e8``), judged with the configurations of commit ``0088295``::

    signoff run signoff/dfse_steady.toml --only power -j 4 --out OUT
    signoff run signoff/dfse.toml --only power -j 4 --out OUT
    make power-breakdown POWER_RUN=OUT
    make power-steady STEADY_RUN=OUT

Cause
=====

The power goal of 65.0 mW is judged on the testbench's workload, which runs for
3,271 ns. Its first 1,008 edges are the start-up of the history schedule, in which
the bank pairs come into use one after the other and the reorder buffer is not yet
read, so the pairs idle for 36.5% of the run against 25% in steady state. The workload's
63.89 mW therefore understates the power of the detector in service.

Timeline
========

The testbench does not print the edge at which the schedule starts. It was read in
a simulation of the workload on the RTL (Verilator, the testbench with a probe
module beside it that printed the bench's schedule start and the enables of each
bank pair and reorder macro at every edge; the probe is not committed). Edge ``n``
falls at ``n - 0.5`` ns. The next table gives the events of the start-up.

==============================================  ===========  ===========
Event                                           Edge         From S
==============================================  ===========  ===========
Schedule start S                                114          0
Pair 0 first written                            125          11
Pair 1 first written                            381          267
Pair 2 first written                            637          523
First decode read, three pairs busy             749          635
Reorder macro 0 first written                   753          639
Pair 3 first written                            893          779
Reorder macro 0 first read, macro 1 written     1,009        895
First final decision                            1,010        896
Last edge of the run (run ends at 3,271 ns)     3,271        3,157
==============================================  ===========  ===========

From edge 1,009 to the end of the run the enables repeat with a period of 1,024
edges, three pairs and both reorder macros being accessed at every edge. Over the
whole run the pairs idle for 36.52% of the edges. Specification section 8.3 had
three pairs busy only from cycle 893, which is the first write of the fourth pair,
and now gives edge 749.

Change
======

The window runs from 1,200 to 3,248 ns (edges 1,201 to 3,248), two schedule periods
that begin after the first final decision and end 23 ns before the run does. In it
the trace counted 512 idle edges for each pair and 2,048 accesses for each reorder
macro. The window holds for a schedule start from edge 91 to 304.

The window stands in ``signoff/dfse_steady_window.toml``. ``signoff/dfse_steady.toml``
includes it beside the limits and the common file and judges the layout files of
``signoff/dfse.toml`` with no power goal, and ``signoff/dfse_eco_steady.toml`` does
the same for the ECO layout. Included files may add keys to a table but not set one
again, so the window adds ``from_ns`` and ``to_ns`` to the common ``[power]`` table.
A scratch configuration that set ``power.mode`` to another value was refused::

    SIGNOFF ERROR: signoff/zz_try.toml: power.mode is already set, to another value, by an included file

``make power-steady`` runs the power check alone into a sign-off folder of its own,
then ``scripts/check_power_window.py`` and the breakdown. The check fails unless
``dec_valid`` is high at every edge of the window's activity and the run's
``workload_ns`` is the window's length. On the power run of the whole workload it
failed as it should::

    power window: FAIL, the run's activity covers 3271 ns, not the window's 2048 ns
    power window: FAIL, dec_valid is high for 69.14% of the window with 305717 toggles/s, so the window starts before the schedule is full

A window past the end of the run (1,200 to 4,272 ns, scratch configuration) is
refused by the sign-off command itself::

    ERROR power        0 of 1 items passed, 394 s
            error run: power.to_ns must be a time within the run's 3271 ns, or the name of a FIGURE that the run prints

Results
=======

The steady run passed in 466 s, and ``runs/r23_steady_power.txt`` is its excerpt::

    PASS  power        4 of 4 items passed, 466 s
            note: activity is counted from 1200 to 3248 ns of the run's 3271
    figures: power_mw=66.914

``make power-steady`` repeated it into another folder with the same figure and the
same breakdown, and its window check gave::

    power window: PASS, 1200 to 3248 ns, 2 schedule periods, dec_valid high throughout

The power check of ``signoff/dfse.toml`` in a folder of its own gave 63.894 mW, the
figure of run r20. The next table gives both runs by kind, in mW at TT, as
``make power-breakdown`` groups them. The SRAM figures rest on typical-only views and
are estimates.

==================================  ========  ============  ==========
Kind                                Workload  Steady state  Difference
==================================  ========  ============  ==========
Total (power_mw)                    63.89     66.91         +3.02
History macros                      14.73     17.23         +2.49
Reorder macros                      5.65      5.66          +0.01
Fixed power per macro               14.00     14.00         0
Registers                           13.36     13.51         +0.15
Combinational logic                 10.68     10.96         +0.28
Clock-tree buffers and gates        2.95      2.95          0
Hold, repair and port buffers       2.52      2.61          +0.09
==================================  ========  ============  ==========

On the workload the history macros drew from 1.67 mW (pair 3) to 2.00 mW (pair 1)
each, in the window from 2.152 to 2.156 mW each. The rest of the rise is in the
recursion units (u_path, u_select and u_extend together +0.38 mW), because every
cycle of the window processes a sample, against 3,159 of the workload's 3,271. Against the 22.59 mW of the ungated history macros
of release 1.2 (run r18, an earlier layout with the same macros) the gates save
5.36 mW in steady state, close to the 5.4 mW expected when they were planned.

ECO layout
==========

The bench of release 1.4 is to enable the ports by an APB write before any sample
is processed, which can move the schedule start. Two scratch trials on the RTL,
with the port enables reset to 0x00 in the RTL, the model and the bench, and a
write of 0xFF to CTRL in the workload, gave the next figures. Neither is the
release 1.4 bench, which was not yet written.

=============================  ===========  ==========  ================  ===============
Write in the workload          Schedule     Run ends    Steady from edge  First final
                               start S      (ns)                          decision (edge)
=============================  ===========  ==========  ================  ===============
Before the schedule starts     202          3,359       1,097             1,098
After the schedule starts      114          3,271       1,009             1,101
=============================  ===========  ==========  ================  ===============

Both runs passed, and in both the window holds, so ``signoff/dfse_eco_steady.toml``
uses the same window. ``make power-steady STEADY_CONFIG=signoff/dfse_eco_steady.toml``
confirms it on the ECO layout: the sign-off command refuses a window past the run,
and the window check fails if the first final decision comes after 1,200 ns.

What was not checked
====================

- The window on the release 1.4 bench and ECO layout, which did not exist yet.
- Other seeds of the workload: only seed 1, the sign-off command's run, was used.
- The timeline was traced on the RTL. The power check's own run on the final
  netlist was checked only through ``dec_valid`` in the window.
- Glitch power, which the sign-off command leaves out.
