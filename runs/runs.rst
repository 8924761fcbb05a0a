====================
Valparaiso-DFSE runs
====================

1 Runs table
============

Each run that decided something has a record in this folder. The next table gives
the stage each run reached and its figures at SS unless stated. Slack is in ps,
areas in um2, and an empty cell means that the stage did not give the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Cells
   * - r01
     - ``a45f54b``
     - synthesis
     - +1 (estimate)
     -
     -
     -
     -
     - 5,559 cells, 6,192 macros
     - 41,403
   * - r02
     - ``2ba37f7``
     - detailed placement
     - +58.0
     - 0
     - +11.3 (FF -11.7)
     -
     -
     - 12,692 (54%)
     - 43,231
   * - r03
     - ``1086826``
     - routed, GDS
     - +45.7
     - 0
     - +6.9 (FF)
     - 0
     - 0
     - 6,465 (54.5%)
     - 45,472
   * - r04
     - ``44767fe``
     - whole sign-off
     - +45.7
     - 0
     - +6.9 (FF)
     - 0
     - 0
     - 6,465 (54.5%)
     - 45,609 placed
   * - r05
     - ``418882d``
     - routed, sign-off without function checks
     - +25.9
     - 0
     - +0.1 (FF)
     - 0
     - 0
     - 6,642 (54.4%)
     - 42,513 synthesized
   * - r06
     - ``86ab4f1``
     - whole sign-off
     - +27.7
     - 0
     - +9.0 (FF)
     - 0
     - 0
     - 6,678 (54.4%)
     - 47,083 placed
   * - r07
     - ``8a93ca5``
     - clean checkout, whole sign-off
     - +27.7
     - 0
     - +9.0 (FF)
     - 0
     - 0
     - 6,678 (54.4%)
     - 47,083 placed
   * - r08
     - ``50440ce``
     - whole sign-off
     - +34.3
     - 0
     - +8.3 (FF)
     - 0
     - 0
     - 6,617 (55.1%)
     - 46,833 placed
   * - r09
     - ``3b4c0f8``
     - mutants at seeds 2 and 3, drc at seeds 2 to 7
     -
     -
     -
     -
     - 0
     -
     -
   * - r10
     - ``6b9e8e1``
     - whole sign-off with the record renewed
     - +34.3
     - 0
     - +8.3 (FF)
     - 0
     - 0
     - 6,617 (55.1%)
     - 46,833 placed
   * - r11
     - ``75967e8``
     - clean checkout, release bars, hand-off views
     - +34.3
     - 0
     - +8.3 (FF)
     - 0
     - 0
     - 6,617 (55.1%)
     - 46,833 placed
   * - r12
     - ``2e51f0e``
     - whole sign-off of the re-closed layout with the pin plan, record renewed
     - +51.4
     - 0
     - +8.6 (FF)
     - 1 track on 1 edge over the adjusted capacity
     - 0
     - 6,604 (55.0%)
     - 47,125 placed
   * - r13
     - ``2e51f0e``
     - drc at 40 seeds drawn, deck on the 26 that cover every window drawn
     -
     -
     -
     -
     - 0
     -
     -
   * - r14
     - ``31878cc``
     - clean checkout, release bars, hand-off views, release 1.0 rebuilt
     - +51.4
     - 0
     - +8.6 (FF)
     - 1 track on 1 edge over the adjusted capacity
     - 0
     - 6,604 (55.0%)
     - 47,125 placed
   * - r15
     - ``1421c4a`` to ``9ca754c``
     - ECO stage on release 1.1 (register change of release 1.2), sign-off checks
       in runs of their own, region DRC
     - +51.4
     - 0
     - +8.6 (FF)
     -
     - 0
     - 6,606 (55.1%)
     - 47,163 placed
   * - r16
     - ``116dfb1``
     - whole sign-off of the ECO layout, record renewed (``dfse_eco``)
     - +51.4
     - 0
     - +8.6 (FF)
     -
     - 0
     - 6,606 (55.1%)
     - 47,163 placed
   * - r17
     - ``73ddb37``
     - clean checkout, release bars, ECO from scratch, views of release 1.2
     - +51.4
     - 0
     - +8.6 (FF)
     -
     - 0
     - 6,606 (55.1%)
     - 47,163 placed
   * - r18
     - ``cfaef55``
     - power of the release 1.2 layout, grouped by kind and unit
     -
     -
     -
     -
     -
     - 6,606 (55.1%)
     - 47,163 placed
   * - r19
     - ``cfaef55`` to ``7ef45bf``
     - power measures at the routed layout in scratch clones: bank clock gates,
       SRAM clock lead, power recovery
     - +27.3 to +34.4
     - 0
     - +7.6 to +8.0 (FF)
     -
     -
     -
     - 45,782 to 46,328 routed
   * - r20
     - ``3830abf``
     - whole sign-off of release 1.3, record renewed; mutants at seeds 2 and 3
     - +36.6
     - 0
     - +7.1 (FF)
     -
     - 0
     - 6,595
     - 46,556 placed
   * - r21
     - ``3830abf``
     - drc draws of seeds 1 to 40 on the layout of r20, clips only
     -
     -
     -
     -
     -
     -
     -
   * - r22
     - ``f5e1b67``
     - clean checkout, release bars, views of release 1.3
     - +36.6
     - 0
     - +7.1 (FF)
     -
     - 0
     - 6,595
     - 46,556 placed
   * - r23
     - ``0088295`` to ``bde7e44``
     - power of the release 1.3 layout in steady state (1,200 to 3,248 ns of the
       workload) beside the whole workload
     -
     -
     -
     -
     -
     - 6,595
     - 46,556 placed
   * - r24
     - ``276e5cb`` to ``39cc784``
     - metal-only ECO stage on release 1.3, logic, timing and layout checks of the
       ECO layout
     - +36.6
     - 0
     - +7.1 (FF)
     -
     -
     - 6,595
     - 46,556 placed
   * - r25
     - ``0c717e0``
     - whole sign-off of release 1.4's ECO layout, record renewed, own checks
     - +36.6
     - 0
     - +7.1 (FF)
     -
     - 0
     - 6,595
     - 46,556 placed
   * - r26
     - ``d662370``
     - power of release 1.4 in steady state (2,400 to 3,424 ns of its workload)
     -
     -
     -
     -
     -
     - 6,595
     - 46,556 placed
   * - r27
     - ``6bbd2ba``
     - clean checkout, ECO stage from scratch, release bars, own checks and views of
       release 1.4
     - +36.6
     - 0
     - +7.1 (FF)
     -
     - 0
     - 6,595
     - 46,556 placed
   * - r28
     - ``c64a38e``
     - power of release 1.4 in steady state by group (2,400 to 3,424 ns of its
       workload): SRAM clock edges against accesses, registers by unit, hold buffers
       by load, leakage by Vt
     -
     -
     -
     -
     -
     - 6,595
     - 46,556 placed
   * - r29
     - ``b2c30f0``
     - routed layout of the release 1.5 sources, power in steady state (62.03 mW)
       and over the whole workload (57.48 mW) with the SRAM clock measures
     - +27.7 (flow)
     -
     -
     -
     -
     - 6,791
     - 48,009 placed
   * - r30
     - ``e67b96f``
     - whole sign-off of the release 1.5 layout, record renewed, power window,
       whole workload's power and own checks (a first run at ``070a1ce`` failed
       the constant flop check)
     - +37.1
     - 0
     - +8.7 (FF)
     -
     - 0
     - 6,701
     - 47,059 placed
   * - r31
     - ``13efef5``
     - slack checks of releases 1.3 and 1.4, hold change at FF traced to the
       capture clock leaf's coupling to three ECO nets
     - +36.6
     - 0
     - +7.142, +7.116 (FF)
     -
     -
     -
     -
   * - r32
     - ``e67b96f``
     - drc draws of seeds 1 to 40 on the final layout of release 1.5, clips only
     -
     -
     -
     -
     -
     -
     -
   * - r33
     - ``cc40eeb``
     - scratch metal-only ECO on release 1.5 (one register, one spare), frozen,
       equiv, bench, power and goals of the ECO configuration
     - +24.0 (flow)
     -
     -
     -
     -
     - 6,701
     - 47,059 placed
   * - r34
     - ``ade55e7``
     - clean checkout, release bars, record 19 of 19 against r30, own checks and
       views of release 1.5
     - +37.1
     - 0
     - +8.7 (FF)
     -
     - 0
     - 6,701
     - 47,059 placed
   * - r35
     - ``85c1f2b``
     - equivalence of release 1.5's placed netlist from any power-up and from
       reset, and the damaged copy caught by the job from reset
     -
     -
     -
     -
     -
     -
     -
   * - r36
     - ``8654a55``
     - equivalence check's damaged copy found by query (gate behind ``pslverr``),
       both jobs on the revision 5 placed netlist, the job from any power-up on
       release 1.5's
     -
     -
     -
     -
     -
     -
     -
   * - r37
     - ``8654a55`` to ``a1907fc``
     - register revision 5: model test at M = 6, 8 and 12, twelve bench runs and
       37 cases alone on the revision 5 and release 1.5 RTL, 17 mutants of the
       changed lines, reset, bank enable, scan and constant flop checks
     -
     -
     -
     -
     -
     -
     -
   * - r38
     - ``a1907fc``
     - whole sign-off of the release 1.6 layout, record renewed, power window,
       whole workload's power, second seed's steady state and own checks
     - +38.7
     - 0
     - +8.6 (FF)
     -
     - 0
     - 6,696
     - 47,253 placed
   * - r39
     - ``a06ef0b``, ``a1907fc``
     - steady-state power on the workload with seed 2, releases 1.5 and 1.6
     -
     -
     -
     -
     -
     -
     -
   * - r40
     - ``5c90cfd``
     - drc windows drawn over seeds 1 to 40 on the layout of the revision 5
       sources, clips only
     -
     -
     -
     -
     -
     -
     -
   * - r41
     - ``e18d5f6``
     - clean checkout, release bars, record 19 of 19 against r38, own checks and
       views of release 1.6
     - +38.7
     - 0
     - +8.6 (FF)
     -
     - 0
     - 6,696
     - 47,253 placed
   * - r42
     - ``f529f74``, ``2499b2e``
     - bank enable check, 12 bench runs with a core reset while clk is stopped:
       fails before the check takes the synchronized core reset, passes after
     -
     -
     -
     -
     -
     -
     -
   * - r43
     - ``bd63a43``
     - clean checkout, release bars, record 19 of 19 against r38, own checks and
       views of release 1.6 with the stopped-clock case and the check's mend
     - +38.7
     - 0
     - +8.6 (FF)
     -
     - 0
     - 6,696
     - 47,253 placed
