==================================================
Run r31: release 1.4's hold change at FF traced
==================================================

Release 1.4's sign-off (runs r25 and r27) gave a worst hold slack at FF of
+7.116 ps, against +7.142 ps for release 1.3 (run r20), on the path from
``u_path.stage_carry[161]`` to ``u_path.path_h1[32]``, which the metal-only ECO
does not route. This run found the cause of the 0.026 ps at commit ``13efef5``.
The ECO layout was made again, and the sign-off slack check ran alone on each
release in an output folder of its own::

    make eco NUM_CORES=4
    cd build/eco/base/src && signoff run signoff/dfse.toml --only slack -j 4 --out build/signoff/r31_base
    signoff run signoff/dfse_eco.toml --only slack -j 4 --out build/signoff/r31_eco

``make eco`` rebuilt release 1.3 from commit ``f5e1b67`` with the routed DEF
``a8fbb84b...08e8`` and wrote the ECO layout with the routed DEF
``27aa28b54a1128d15bd45a7926fe06e8d3fab84baad42eb532e4f2b7056c5e6e``, as in runs
r24, r25 and r27. The slack check extracts the parasitics of the final layout
afresh with OpenROAD's extractor and times every mode and corner on them. ASAP7
has one RC set, so the SPEF of FF is the one of SS and TT. Both checks passed
42 of 42 items, in 337 s and 341 s side by side, and repeated the figures of runs
r20 and r25::

    figures: period_ns=1 setup_slack_ns=0.036647 hold_slack_ns=0.007142    (release 1.3)
    figures: period_ns=1 setup_slack_ns=0.036647 hold_slack_ns=0.007116    (release 1.4)

Paths
=====

The worst hold path at FF is the same in both releases and in both modes, from
the QN pin of ``u_path.stage_carry[161]$_DFF_P_`` to the SI pin of
``u_path.path_h1[32]$_DFF_P_``. Launch and capture share the clock tree down to
``clkbuf_4_8__f_clk``, then part to ``clkbuf_leaf_86_clk`` and
``clkbuf_leaf_88_clk``. In ``timing/func/FF/hold.rpt`` (ns and fF) the data
lines are equal. The clock lines differ in the loads of the shared buffers and
of the capture leaf, and the reconvergence credit in its last digit. The capture
lines of release 1.3::

    42   29.9028    0.0287    0.0289    0.1020 ^ clkbuf_leaf_88_clk/Y (BUFx8_ASAP7_75t_L)
                    0.0330    0.0061    0.1081 ^ u_path.path_h1[32]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                             -0.0098    0.1062   clock reconvergence pessimism
                                        0.0071   slack (MET)

Those of release 1.4::

    42   29.9484    0.0287    0.0289    0.1020 ^ clkbuf_leaf_88_clk/Y (BUFx8_ASAP7_75t_L)
                    0.0330    0.0061    0.1081 ^ u_path.path_h1[32]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                             -0.0098    0.1063   clock reconvergence pessimism
                                        0.0071   slack (MET)

The shared buffers drive 22.8718 against 22.8743 fF at ``clkbuf_2_1__f_clk``
and 18.8086 against 18.8169 fF at ``clkbuf_4_8__f_clk``.
The report rounds to 0.1 ps, which is too coarse for this change, so the path
was timed again in a timer session of its own on each run's database, FF
parasitics and SDC, with propagated clocks and OCV as in the slack check, at
four decimals in ps. It gave 7.1423 and 7.1159 ps, the sign-off figures. The
next table compares its stages in ps, with the shared clock taken at
``clkbuf_4_8__f_clk/Y``.

=========================================  ===========  ===========  =======
Stage                                      Release 1.3  Release 1.4  Change
=========================================  ===========  ===========  =======
Shared clock, early                        63.2900      63.2928      +0.0028
Launch clock at the CLK pin                89.2163      89.2212      +0.0049
Cell delay to QN                           31.6632      31.6632      0
Wire delay to SI                           0.1456       0.1456       0
Data arrival                               121.0251     121.0300     +0.0049
Shared clock, late                         73.0997      73.1029      +0.0032
Cell delay of ``clkbuf_leaf_88_clk``       25.8013      25.8120      +0.0107
Wire delay to the capture CLK pin          6.0930       6.1062       +0.0132
Slew at the capture CLK pin                32.9820      33.0338      +0.0518
Capture clock at the CLK pin               108.0512     108.0793     +0.0281
Clock reconvergence pessimism              -9.8097      -9.8101      -0.0004
Library hold time                          7.6413       7.6449       +0.0036
Data required                              113.8828     113.9141     +0.0313
Slack                                      7.1423       7.1159       -0.0264
=========================================  ===========  ===========  =======

The shared part of the tree moves launch and capture alike, and the
reconvergence credit takes it out. What is left is the capture leg below
``clkbuf_4_8__f_clk``, 0.0249 ps later, and its slower slew, which adds 0.0036
ps of hold time. The launch leg is 0.0021 ps later, which gives back a little.

Cause
=====

The two routed DEFs differ only in their NETS section, in exactly the 58 nets
that ``build/eco/report.txt`` lists as rerouted and the 4 that the ECO removed.
No other net was moved by the router. The change reaches the path through the
extraction alone. The next table gives the total capacitance of the path's nets
in the FF SPEF of each run.

========================  ==============  ===========  ===========  =======
Net                       On the path     1.3 (fF)     1.4 (fF)     Change
========================  ==============  ===========  ===========  =======
``clk``                   shared          3.8062       3.8062       0
``clknet_0_clk``          shared          23.0971      23.0971      0
``clknet_2_1__f_clk``     shared          15.0402      15.0426      +0.0024
``clknet_4_8__f_clk``     shared          10.9906      10.9989      +0.0083
``clknet_leaf_86_clk``    launch leaf     4.7023       4.7023       0
``_00299_``               data            0.4270       0.4270       0
``clknet_leaf_88_clk``    capture leaf    7.3165       7.3621       +0.0456
========================  ==============  ===========  ===========  =======

The capture leaf ``clknet_leaf_88_clk`` gained coupling to three nets of the
ECO, 0.0515 fF to ``_08258_``, 0.0286 fF to ``eco_net_29`` and 0.0159 fF to
``_08282_``. Their wires take part of its field, so its ground capacitance fell
by 0.0384 fF and its coupling to nine other neighbours by 0.0120 fF (0.0052 fF
of it to ``net466``), which leaves the 0.0456 fF. Its own wires are those of
release 1.3, with the same 3,885 ohm. The two shared nets changed in ground
capacitance only, with their coupling entries unchanged.

These three nets carry the patch of ``u_regs.read_data[2]``. The spare
``spare_2_2``, the AO22 of cluster 2 at (70.2, 32.1) um, takes ``_08282_`` on A1
and A2 and ``_08258_`` on B1 and B2, and drives ``eco_net_29`` to the register at
(52.1, 5.4) um. The layout step routes the whole of each net whose pins
changed, so ``_08258_`` and ``_08282_`` left their release 1.3 routes, none of
which came within 200 nm of these clock nets on one layer or crossed them on the
next. All three now pass ``clkbuf_leaf_88_clk`` at (67.7, 31.3) um and the
capture register at (68.2, 28.1) um, where the leaf net runs on M5. The next
table gives where they meet the leaf net in the ECO layout.

==================  ====================================================  =========
ECO net             Beside ``clknet_leaf_88_clk``                         Crossings
==================  ====================================================  =========
``_08258_``         1.06 um on M5 at 96 nm (x = 70.43 um, y = 25.1 to     2
                    26.1 um)
``eco_net_29``      1.12 um on M5 at 144 nm (x = 69.61 um, y = 25.4 to    2
                    28.1 um)
``_08282_``         0.09 um on M5 at 48 nm, 0.08 um on M4 at 96 nm        2
==================  ====================================================  =========

Crossings are with wires of the leaf net on the layer above or below. The same
three nets cross ``clknet_4_8__f_clk`` twice (``_08258_`` and ``eco_net_29``)
and ``clknet_2_1__f_clk`` once each. No other rerouted net comes within 200 nm
of these three clock nets, the launch leaf or the data net on one layer, or
crosses them.

To weigh each net, the ECO's SPEF was timed with the sections of one or more
clock nets taken from release 1.3's SPEF. The next table gives the slack.

=========================================  ==========
Release 1.3's parasitics taken for         Slack (ps)
=========================================  ==========
None (release 1.4 as extracted)            7.1159
``clknet_2_1__f_clk``                      7.1159
``clknet_4_8__f_clk``                      7.1161
``clknet_leaf_88_clk``                     7.1421
All three                                  7.1423
=========================================  ==========

The capture leaf alone accounts for 0.0262 of the 0.0264 ps, and with all three nets
restored the ECO layout times exactly as release 1.3. The extraction is
repeatable, because a second extraction of release 1.3's database gave the same
SPEF byte for byte apart from its date.

The cause is therefore the ``read_data[2]`` patch of release 1.4. ``_08258_``,
``_08282_`` and ``eco_net_29`` were routed beside the capture clock leaf of
``u_path.path_h1[32]``, added 0.0456 fF to it, and made the capture clock
0.0281 ps later at FF. Hold at FF keeps +7.1 ps, so nothing needs to change.

At TT the same path moved from 15.7656 to 15.7337 ps. In release 1.3 the worst
hold path at TT was ``u_select.s3_kept[359]`` to ``u_select.s4_kept[335]`` at
+15.763 ps, so release 1.4's worst at TT (+15.734 ps) is this path instead.
Setup at FF in the slack check is +341.687 ps for release 1.3 and +341.607 ps
for release 1.4. Run r25's table gives +433.8 ps for both from another report,
and the two were not reconciled here.

What was not checked
====================

- Of the 1,652 nets that the ECO did not route but whose parasitics changed,
  1,638 lie within 0.5 um of an old or new wire of a rerouted net. The other 14
  lie 3.8 to 115 um from every such wire and changed by at most 0.009 fF of
  ground capacitance each (``_07679_``, at a pin of
  ``u_history.u_bank2.u_hi.u_mem``, the most). None is on the path, and why the
  extractor changed them was not traced.
- The ground capacitance added to ``clknet_2_1__f_clk`` and ``clknet_4_8__f_clk``
  is put down to the crossings by place alone. It moves the slack by 0.0002 ps
  at most.
- The timer counts coupling as load to ground, as the slack check reads the SPEF.
  Crosstalk from the ECO nets switching was not analysed.
- Only the worst hold path at FF and TT was traced. Other endpoints were not
  compared path by path.
- The timer sessions and the comparison of the SPEF and DEF files were run by
  hand and are not part of the project.
