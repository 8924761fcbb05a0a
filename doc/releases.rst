================================
Valparaiso-DFSE release history
================================

1 Releases
==========

The block has been released seven times, each time as a layout that rebuilds from
its commit and that the sign-off command passed with the release bars in a clean
checkout, against the record of an earlier run. Two releases are ECOs on the routed
layout of the release before them. The next table gives each release, its
sign-off run and the run whose record it was held to.

=======  ===========  ===============================  ========  ======  ======================================
Release  Commit       Layout                           Sign-off  Record  Change
=======  ===========  ===============================  ========  ======  ======================================
1.0      ``75967e8``  full layout of run r08           r11       r10     first release
1.1      ``31878cc``  full layout                      r14       r12     pins at the pin plan, fenced port
                                                                         registers
1.2      ``73ddb37``  cell-adding ECO on release 1.1   r17       r16     RESTART clears STATUS.TAG_ERR,
                                                                         register revision 3
1.3      ``f5e1b67``  full layout                      r22       r20     bank clock gates, power recovery,
                                                                         spare cells
1.4      ``6bbd2ba``  metal-only ECO on release 1.3    r27       r25     ports disabled at reset, register
                                                                         revision 4
1.5      ``ade55e7``  full layout                      r34       r30     SRAM clock gates per macro, two
                                                                         decisions a reorder row
1.6      ``e18d5f6``  full layout                      r41       r38     start state at edge k, held writes
                                                                         take effect once, register revision 5
=======  ===========  ===============================  ========  ======  ======================================

Release 1.6 is the current release, a full layout of the sources at register
revision 5.

After the first sign-off (run r04) the RTL was changed for findings DR-20 to DR-23
of the design review, and after the second (run r06) for DR-24. The power grid was
strengthened for DR-25. The design review read the pin plan before its script was
written (DR-26 to DR-33), the register change of release 1.2 before its RTL was
written (DR-34 to DR-38), the bank clock gates of release 1.3 before theirs (DR-39
to DR-42), and register revision 4 with the metal-only ECO plan before the patch was
written (DR-43 to DR-46), the SRAM clock measures of release 1.5 before their
RTL was changed (DR-47 to DR-49), and register revision 5 with its RTL fix before
the RTL was changed (DR-50). The outline stayed frozen, with a die of 198.969 x 125.856
um and a core of 194.886 x 121.500 um, as derived in the detector specification,
section 6. The survivor count stays at M = 8.

2 Rebuilding
============

Each release rebuilds from its commit, in a clean checkout with an empty build
folder, to the routed DEF whose SHA-256 the next table gives.

.. list-table::
   :header-rows: 1
   :widths: 6 24 50 20

   * - Release
     - Commands
     - Routed DEF SHA-256
     - Rebuilt in
   * - 1.0
     - ``git checkout 75967e8 && make gds NUM_CORES=4``
     - ``7a714eedca43e637047b4084b3ede2e84f120a2810047f7619236806a204730f``
       (``build/layout/dfse_final.def``)
     - r11, r14
   * - 1.1
     - ``git checkout 31878cc && make gds NUM_CORES=4``
     - ``028af9c89fa037d7c15abe54fcf23441b0bae662d816f4f2687df9f6b2090c0b``
       (``build/layout/dfse_final.def``)
     - r15 to r17 (ECO base)
   * - 1.2
     - ``git checkout 73ddb37 && make eco``
     - ``3383bffeacff780b5b4805d71af0d8bed8e519e0ae9d76a5952b037226cc29ec``
       (``build/eco/layout/dfse_final.def``)
     - r15 to r17
   * - 1.3
     - ``git checkout f5e1b67 && make gds NUM_CORES=4``
     - ``a8fbb84ba199ef5a3c9101ae1adc0a4e13308c32c660504f5a23ecfd04bf08e8``
       (``build/layout/dfse_final.def``)
     - r20, r22, r24 to r27 (ECO base)
   * - 1.4
     - ``git checkout 6bbd2ba && make eco``
     - ``27aa28b54a1128d15bd45a7926fe06e8d3fab84baad42eb532e4f2b7056c5e6e``
       (``build/eco/layout/dfse_final.def``)
     - r24, r25, r27
   * - 1.5
     - ``git checkout ade55e7 && make gds`` (8 threads, the default of that commit)
     - ``a19f120a01a2772d41d52fb0c2878e7f4ec5afb52db1e4330ca8025fd557e63e``
       (``build/layout/dfse_final.def``)
     - r30, r33 (ECO base), r34
   * - 1.6
     - ``git checkout e18d5f6 && make gds`` (8 threads, the default), or the same
       at ``bd63a43``
     - ``85f5d2a250b36252cd74ab2961620c0181302db3b2170833661384508aa00196``
       (``build/layout/dfse_final.def``)
     - r38, r41, r43

``make eco`` needs the clone's history, because it rebuilds its start release from
that release's commit. It stops with a message in a shallow clone.

3 Release 1.6
=============

3.1 Change
----------

Release 1.6 is a full layout of the sources at register revision 5 (ID
0xDF5E0805). A port enabled or restarted at the clk edge ``k`` of one of its own
samples now processes that sample from the start state, at each of the eight
phases of ``k`` against its slot, and a CTRL or RESTART write held across an APB
reset takes effect once (interface specification, sections 3.2 and 7.2; DR-43,
DR-45). The software rule that kept a port's slots idle during its CTRL write is
gone (integration notes, section 11.1). The change lies in the ingress, the
configuration handshake and the register slave, and adds no register (run r37).
The latency of 896 cycles, the schedule, the pins, the outline, the macro places,
the power grid and the clock structure are those of release 1.5.

3.2 Figures
-----------

The next table compares release 1.6 (run r38 at ``a1907fc``, the layout of the
release commit) with release 1.5 (runs r30 and r34). Power and IR drop rest on the
SRAMs' typical-only views and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.5
     - Release 1.6
   * - Power in steady state, whole workload (mW)
     - 61.91, 57.36
     - 62.15, 57.60
   * - Power in steady state, workload of seed 2 (mW)
     - 61.89 (run r39)
     - 62.12 (run r39)
   * - Setup slack at SS, TT, FF (ps)
     - +37.1, +298.2, +349.5
     - +38.7, +222.4, +286.5
   * - Hold slack at SS, TT, FF (ps)
     - +25.2, +15.5, +8.7
     - +23.7, +14.7, +8.6
   * - Shift setup at SS (ps)
     - +835.5
     - +837.6
   * - Clock slew at TT, port register skew (ps)
     - 41.8, 4.1
     - 41.9, 4.4
   * - clk skew and insertion at SS, own report (ps)
     - 23.2, 200.6
     - 18.4, 202.1
   * - IR drop VDD, VSS
     - 1.11%, 1.05%
     - 1.10%, 1.16%
   * - Synthesized, placed cells
     - 42,247, 47,059
     - 42,043, 47,253
   * - SLVT share
     - 6.5%
     - 8.7%
   * - Scan chains (flops)
     - 914 and 915 (eight), 75
     - 914 and 915 (eight), 75
   * - Spare cells, free
     - 493, 493
     - 493, 493
   * - Coverage (lines, branches)
     - 619, 200 at 100%
     - 620, 200 at 100%
   * - Mutants at the default draw, seed 2, seed 3
     - 28/30 18/20, 29/30 19/20, 27/30 20/20
     - 28/30 18/20 (run r41), 29/30 19/20, 26/30 19/20
   * - Gate simulation
     - 24 of 24
     - 24 of 24
   * - Bank enable check (bench runs, gates held)
     - 12 of 12, all ten SRAM gates
     - 12 of 12, all ten SRAM gates
   * - drc windows drawn over seeds 1 to 40
     - 204 of 260 (run r32)
     - 201 of 260 (run r40)

The abstract's 212 pins equal release 1.5's shape by shape (``make views`` and
``scripts/lef_pins_compare.py``). Setup at TT and FF fell by 76 and 63 ps, on paths
through the SRAMs, whose typical-only views keep their delay at every corner, so
the slow corner still binds. Steady-state power rose by 0.24 mW with the new
placement.

3.3 Sign-off
------------

Run r38 gave SIGNOFF PASS with 29 checks and renewed the record, and the window
check, the whole workload's power, the second seed's steady state and the
project's own checks passed. After it the testbench came to expect the second
outcome alone where a held write's edge ``k`` equals ``c`` (commit ``73f6487``),
which catches the acknowledge mutant that run r38's draw had left (run r37). Run r41
built the release commit from a clean checkout, gave the same routed DEF and
SIGNOFF PASS with 30 checks, record 19 of 19 against run r38, and passed the window
check, the whole workload's power, the second seed's steady state, the project's
own checks and the views' checks. The ECO stage starts from release 1.6, and
``make eco-base`` rebuilt it from its commit with the same routed DEF.

Run r43 repeated the release run in a clean checkout of ``bd63a43``, which adds the
testbench's core reset while clk is stopped, the bank enable check that takes the
synchronized core reset (run r42) and comment fixes in the flow settings and the
sign-off configuration. It gave the same routed DEF, SIGNOFF PASS with 30 checks,
record 19 of 19 against run r38, and passed the same checks.

4 Release 1.5
=============

4.1 Change
----------

Release 1.5 is a full layout of the sources, with the function of release 1.4 and
ID 0xDF5E0804 (register revision 4). Each of the ten SRAMs has a clock gate of its
own. A history pair's lo macro holds every parent, so that a merge read clocks it
alone, and the reorder buffer holds two decisions a row, so that each reorder macro
is written and read in half of its cycles (detector specification, sections 8.2
and 8.3; bank map). The latency of 896 cycles, the schedule, the pins, the outline,
the macro places and the power grid are those of release 1.4. The power goal of
65.0 mW now holds in one schedule period of steady state as well as over the whole
workload.

4.2 Figures
-----------

The next table compares release 1.5 (run r30 at ``e67b96f``, the layout of the
release commit) with release 1.4 (runs r25, r28 and r31). Power and IR drop rest on
the SRAMs' typical-only views and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.4
     - Release 1.5
   * - Power in steady state, whole workload (mW)
     - 66.93, 62.60
     - 61.91, 57.36
   * - SRAMs in steady state (mW, with the fixed 14.0)
     - 36.89
     - 31.51
   * - Setup slack at SS, TT, FF (ps)
     - +36.6, +297.3, +341.6
     - +37.1, +298.2, +349.5
   * - Hold slack at SS, TT, FF (ps)
     - +26.6, +15.7, +7.1
     - +25.2, +15.5, +8.7
   * - Shift setup at SS (ps)
     - +776.3
     - +835.5
   * - Clock slew at TT, port register skew (ps)
     - 42.3, 5.7
     - 41.8, 4.1
   * - clk skew and insertion at SS, own report (ps)
     - 24.8, 197.1
     - 23.2, 200.6
   * - IR drop VDD, VSS
     - 1.06%, 1.31%
     - 1.11%, 1.05%
   * - Synthesized, placed cells
     - 41,914, 46,556
     - 42,247, 47,059
   * - SLVT share
     - 9.5%
     - 6.5%
   * - Scan chains (flops)
     - 897, 898 (seven), 75
     - 914 and 915 (eight), 75
   * - Spare cells, free
     - 493, 462
     - 493, 493
   * - Coverage (lines, branches)
     - 598, 192 at 100%
     - 619, 200 at 100%
   * - Mutants at the default draw, seed 2, seed 3
     - 29/30 18/20, 29/30 19/20, 27/30 19/20
     - 28/30 18/20, 29/30 19/20, 27/30 20/20
   * - Gate simulation
     - 24 of 24
     - 24 of 24
   * - Bank enable check (bench runs, gates held)
     - 12 of 12, the four history gates
     - 12 of 12, all ten SRAM gates

The abstract's 212 pins equal release 1.4's shape by shape (``make views`` and
``scripts/lef_pins_compare.py``). The drc windows drawn over seeds 1 to 40 cover 204
of the die's 260 (run r32).

4.3 Sign-off
------------

Run r30 gave SIGNOFF PASS with 29 checks and renewed the record, and the window
check, the whole workload's power and the project's own checks passed. A first run
failed the constant flop check on the top address bit of the reorder macros, which
commit ``00aebe8`` removed. Run r33 showed the ECO stage's metal-only mode once on
this layout with a scratch change, which was not released.

The test command failed once after the release, in the equivalence check's damaged
copy. On release 1.5's netlist, the job from any power-up left that copy undecided
(run r35). The check now runs a second job from reset as well. That job catches
the copy, and both jobs pass on the placed netlist (commits ``04228f7`` and
``b34eda0``). The release's sources, layout and sign-off are unchanged by this.

5 Release 1.4
=============

5.1 Change
----------

Release 1.4 brings the ports up disabled. CTRL.PORT_EN and the core's copy of the
configuration reset to 0x00, so that the PCS receives no decision of a port until
software enables it, once that port's equalizer has converged. ID reads 0xDF5E0804
(register revision 4). The interface specification, sections 3.2, 6, 7.2 and 8,
gives the change, and the integration notes, section 11, the bring-up sequence.
Latencies, schedule, pins, outline and the clk-domain reset are those of release
1.3. The next table gives the two registers that changed.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Register
     - Release 1.3
     - Release 1.4
   * - ID
     - 0xDF5E0803 (revision 3)
     - 0xDF5E0804 (revision 4)
   * - CTRL
     - resets to 0x000000FF, every port enabled after power-up and after an APB
       reset
     - resets to 0x00000000, every port disabled after power-up and from clk edge
       ``c`` of an APB reset

5.2 Metal-only ECO
------------------

The base masks of release 1.3 are kept. The change is made in metal alone on that
release's spare cells, with no cell added, removed, moved or resized, fill
included. The RTL patch and the patch of the reference model and bench were in
``eco/`` at commit ``6bbd2ba``, and the sources hold them since commit ``13efef5``.

The ECO stage's metal-only mode (``ECO_MODE=metal``, the default) is described in
the flow notes, section 2.4. It rebuilds release 1.3 from its commit, derives each
changed register's new next state from nets that release 1.3's routed netlist
already has, binds the gates to the nearest free spares, moves the inputs of gates
that then drive nothing to a tie net, and routes the touched nets alone (run r24).
The cell-adding mode of release 1.2 stays available as ``ECO_MODE=cells``.

The change set has 19 registers: ``u_cdc.port_enable[7:0]``, ``u_regs.ctrl[7:0]``
and ``u_regs.read_data[2:0]``, which loads the ID's revision. They took 30 spares in
the four clusters nearest to the APB registers. Four inverters that no longer drive
anything had their inputs moved to the tie net of cluster 0 and their outputs left
open. ``doc/spare_cells_eco_status.csv`` gives each spare and its use, and 462 of
the 493 cells stayed free. The next table gives the spares used by master and cluster.

========================  =========  =========  =========  =========  =====
Master                    Cluster 0  Cluster 2  Cluster 3  Cluster 4  Total
========================  =========  =========  =========  =========  =====
``AO22x1_ASAP7_75t_L``    1          1          1          1          4
``AOI22x1_ASAP7_75t_L``   1                     1                     2
``INVx1_ASAP7_75t_L``     2                     2          2          6
``INVx1_ASAP7_75t_SL``    1                     1                     2
``INVx4_ASAP7_75t_SL``    1                     1                     2
``NAND2x1_ASAP7_75t_L``   1                     1                     2
``NAND2x1_ASAP7_75t_SL``  1                     1                     2
``NOR2x1_ASAP7_75t_L``    1                     1          1          3
``NOR2x1_ASAP7_75t_SL``   1                     1          1          3
``OAI21x1_ASAP7_75t_L``   1                     1                     2
``OAI22x1_ASAP7_75t_L``   1                     1                     2
Total                     12         1          12         5          30
========================  =========  =========  =========  =========  =====

The router rewired 58 nets, with 1,402 um of wire on M2 to M7 and none on M1, M8 or
M9. The layers that differ between the GDS of release 1.3 and that of release 1.4
(``make eco-masks``, run r24) are the masks that the ECO cuts again:

- metals M2, M3, M4, M5, M6 and M7,
- vias V1, V2, V3, V4, V5 and V6.

No layer below M1 differs, nor do M1, M8, M9, V7 or V8.

5.3 Figures
-----------

Release 1.3's figures come from run r20 at ``3830abf``, except setup at FF and at
the ``port_enable`` data pins. Those come from the timing report of release 1.3's
last sign-off run kept in the build, a run without a record of its own. Release
1.4's figures come from runs r25 at ``0c717e0`` and r27 at ``6bbd2ba``, and its setup
at the ``port_enable`` pins from run r24 at ``276e5cb``. Steady state comes from
runs r23 at ``bde7e44`` and r26 at ``d662370``. The next table gives the figures of
release 1.4 against release 1.3.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.3
     - Release 1.4
   * - Cells added, removed, moved, resized
     -
     - 0, 0, 0, 0
   * - Setup slack at SS, TT, FF (ps)
     - +36.6, +297.3, +341.7
     - +36.6, +297.3, +341.6
   * - Hold slack at SS, FF (ps)
     - +26.6, +7.1
     - +26.6, +7.1
   * - Shift setup at SS (ps)
     - +839.1
     - +776.3
   * - Setup at the patched ``port_enable`` data pins, SS (ps)
     - +731.6
     - +585.9
   * - Clock slew at TT (ps)
     - 42.3
     - 42.3
   * - Power on the bench's workload (mW), an estimate
     - 63.89
     - 62.60
   * - Power in steady state (mW), an estimate
     - 66.91
     - 66.94
   * - IR drop VDD, VSS (%), an estimate
     - 1.11, 1.32
     - 1.06, 1.31
   * - Latency final, tentative (cycles)
     - 896, 10
     - 896, 10
   * - Symbols per kcycle
     - 1000
     - 1000
   * - Synthesized cells
     - 41,640
     - 41,914
   * - Placed cells
     - 46,556
     - 46,556
   * - SLVT share
     - 9.5%
     - 9.5%
   * - Wire length (um)
     - 292,040
     - 293,366
   * - Coverage of lines, branches
     - 100%, 100%
     - 100%, 100%
   * - Mutants caught at the default draw, seed 2, seed 3 (all, control)
     - 29/30 18/20, 29/30 19/20, 27/30 19/20
     - 29/30 18/20, 29/30 19/20, 27/30 19/20
   * - Gate simulation
     - 24 of 24
     - 24 of 24

The shift loss is the worst shift path, which now runs through a spare into
``u_cdc.port_enable[1]``. The workload power is lower because the patched bench
keeps the ports disabled for its first 558 cycles. The synthesized count is that of
the patched RTL, which the equivalence check compares with the layout. Setup at FF
was given here as +433.8 ps for both releases, from the register-to-register paths
of a kept timing report. The sign-off command's slack check, which counts the
output paths as well, gives +341.7 ps for release 1.3, as run r20's record does,
and +341.6 ps for release 1.4 (run r31).

5.4 Sign-off
------------

Run r27 ran the release bars on a clean checkout of ``6bbd2ba``, with the ECO stage
run from scratch, against the record of run r25 on the same routed DEF. The project's
own checks passed. The release run ended as follows (``runs/r27_release.txt``)::

    PASS  frozen       11 of 11 items passed, 137 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  faults       4 of 4 items passed, 256 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS dfse_eco: 31 passed; not applicable: antenna, rebuilt, levels

``make eco-views`` in the same checkout built the views of release 1.4, caught each
of the eight damaged copies, compared the models with the block, and found the
abstract's 212 pins equal to release 1.3's shape by shape (run r27).

6 Release 1.3
=============

6.1 Changes
-----------

Release 1.3 brings the power at TT on the bench's workload from 72.37 mW (release
1.2, run r18) to 63.89 mW (run r20), below the goal of 65.0 mW, with every other
target held. The plan, its breakdown and the outcome of each measure are in the
detector specification, section 8. The changes are:

- a clock gate on each history bank pair, which passes only the clock edges at which
  the pair is read or written, since each macro clock edge costs the same power in
  the macros' timing views whether it accesses or not (detector specification,
  section 8.3),
- power recovery after the repair on the global routes, with 15 ps of setup slack in
  hand (flow notes, section 4),
- 29 clusters of spare cells for metal-only ECOs, 493 cells with their tie cells,
  about 1% of the cells, listed in ``doc/spare_cells.csv`` (flow notes, section 3).

Taking the SRAM clocks higher in the tree, to save the SRAM inputs' hold buffers, was
tried and taken out again. One buffer saved no power, and two broke the clock tree
check's 60 ps skew bound (run r19, scratch clones of ``cfaef55`` to ``7ef45bf``).

6.2 Power
---------

Power rests on the SRAMs' typical-only views and is an estimate. The next table
gives the power by group before and after (run r18 at ``cfaef55``, run r20 at
``3830abf``).

===============================================  ===================  ===================
Group                                            Release 1.2 (r18),   Release 1.3 (r20),
                                                 mW                   mW
===============================================  ===================  ===================
History macros (8)                               22.59                14.73
Reorder macros (2)                               5.66                 5.65
Fixed power per macro (detector specification)   14.00                14.00
Registers                                        13.32                13.36
Combinational logic                              10.86                10.68
Clock-tree buffers and gates                     2.97                 2.95
Repair buffers                                   1.74                 1.39
Hold buffers                                     1.15 (2,523)         1.05 (2,267)
Port buffers, scan enable, spare cells           0.08                 0.08
Total                                            72.37                63.89
of it leakage                                    1.40                 1.37
===============================================  ===================  ===================

6.3 Other figures
-----------------

Setup at SS fell by 14.8 ps, which is slack spent for power and stays above 0. The
next table gives the other figures against release 1.2 (run r16 at ``116dfb1``, run
r20 at ``3830abf``).

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Setup slack at SS, TT, FF (ps)
     - +51.4, +296.2, +338.9
     - +36.6, +297.3, +341.7
   * - Hold slack at SS, FF (ps)
     - +19.2, +8.6
     - +26.6, +7.1
   * - Shift setup at SS (ps)
     - +829.1
     - +839.1
   * - Clock slew at TT (ps)
     - 41.3
     - 42.3
   * - clk skew, insertion at SS (ps), own clock tree report
     - 23.3, 210.7
     - 24.8, 197.1
   * - IR drop VDD, VSS (%), an estimate
     - 1.15, 1.41
     - 1.11, 1.32
   * - Synthesized cells (ceiling 96,000)
     - 41,778
     - 41,640
   * - Placed cells
     - 47,163
     - 46,556
   * - SLVT share
     - 17.9%
     - 9.5%
   * - Wire length (um)
     - 298,639
     - 292,040

6.4 Sign-off
------------

Run r22 ran the release bars on a clean checkout of ``f5e1b67`` against the record
of run r20. The release run ended as follows (``runs/r22_release.txt``)::

    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       3 of 3 items passed, 428 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS dfse: 30 passed; not applicable: frozen, antenna, rebuilt, levels

``make views`` in the same checkout built the hand-off views, ``make check-views``
caught each of its eight damaged copies, ``make compare-views`` compared the models
with the block, and the abstract's 212 pins equal those of release 1.2 shape by
shape (run r22). Release 1.3 is the start of release 1.4's ECO, and its rebuild
command and checksum are given in section 2.

7 Release 1.2
=============

7.1 Change
----------

Release 1.2 is the ECO layout of commit ``73ddb37``, signed off by run r17 against
the record of run r16. Run r17 was ``make signoff-release`` in a clean checkout,
which ran the ECO stage from scratch. The release changes the register interface
only (interface specification, section 6, and integration notes, section 10). The
next table gives the change.

.. list-table::
   :header-rows: 1
   :widths: 12 38 50

   * - Register
     - Release 1.1
     - Release 1.2
   * - ID
     - 0xDF5E0802 (revision 2)
     - 0xDF5E0803 (revision 3)
   * - RESTART
     - a write of 1 restarts the port
     - a write of 1 restarts the port and clears its STATUS.TAG_ERR at the write's
       setup edge

To restart a port with a clean tag error bit, software keeps the port's slots free
of wrong tags for 12 pclk cycles and writes RESTART. The clk-domain logic, the
latencies, the pins, the outline and the locked limits are those of release 1.1.

7.2 Cell-adding ECO
-------------------

The ECO stage (``make eco``) rebuilds release 1.1 from its commit and checks its
routed DEF checksum. It synthesizes the patched RTL and takes the nine registers
whose next state differs as the change set. It copies their cones into the routed
database, removes the gates that then drive nothing, and places the new cells in the
fill next to their pins with every start cell locked. It then repairs and routes
only the touched nets, and runs the final report and GDS. The next table gives its
figures (run r15 at ``1421c4a`` to ``9ca754c`` and run r16 at ``116dfb1``, against
runs r12 and r14 at ``31878cc`` for release 1.1).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Cells added, removed (fill apart)
     -
     - 59, 21
   * - Start cells resized, moved
     -
     - 0, 0
   * - Nets rerouted (new, removed, changed)
     -
     - 149
   * - Setup slack at SS, FF (ps)
     - +51.4, +338.9
     - +51.4, +338.9
   * - Hold slack at SS, FF (ps)
     - +19.2, +8.6
     - +19.2, +8.6
   * - Shift setup, hold (ps)
     - +840.0, +8.6
     - +829.1, +8.6
   * - Placed cells
     - 47,125
     - 47,163
   * - Wire length (um)
     - 298,407
     - 298,639
   * - Power at TT (mW), an estimate
     - 72.37
     - 72.37
   * - IR drop VDD, VSS (%), an estimate
     - 1.15, 1.41
     - 1.15, 1.41

The shift loss is the new cone on the TAG_ERR flops' data inputs, on a path that
only mode shift times (run r16).

7.3 Sign-off
------------

The record run ended as follows (``runs/r16_record.txt``)::

    PASS  faults       3 of 3 items passed, 615 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 158 s
    SIGNOFF PASS dfse_eco: 30 passed; not applicable: antenna, rebuilt, levels, record

``make eco-views`` at commit ``73ddb37`` builds the views of release 1.2 in
``build/eco/views``, checks them as ``make check-views`` does and holds the
abstract's pins to those of release 1.1.

8 Release 1.1
=============

8.1 Changes
-----------

Release 1.1 is the layout and figures of commit ``31878cc``, signed off by run r14
(``make signoff-release`` in a clean checkout) against the record of run r12. The
integration notes give what chip integration needs, with the pin plan in section
2.2. Against release 1.0 it changes the pins, the placement, the constraints of the
layout flow and the checks:

- Every pin stands at its planned place, instead of where the pin placer left it,
  so the level above has a fixed pin plan to build against.
- Fences in the placement hold the port registers of the samples, coefficients,
  tentative decisions, decisions and APB read data next to their pins (worst
  distance 20.6 um, against 186.6 um), and the chains are stitched with them in
  place.
- In the constraints of the layout flow only, the scan inputs are repaired for hold
  against an input 25 ps earlier than sign-off's, since their long routed wires
  lose up to 24 ps against the global-route estimate.
- The floorplan check and the views check hold the pins to the plan,
  and ``make port-distances`` reports the distance from each pin to its port
  registers.

Setup at SS rose from +34.3 to +51.4 ps, hold at FF from +8.3 to +8.6 ps, and the
wire length fell by 1.3%. Run r12 gives the before-and-after table and explains
each loss.

8.2 Sign-off
------------

The release run ended as follows (``runs/r14_release.txt``)::

    PASS  drc          3 of 3 items passed, 1792 s
    PASS  mutants      2 of 2 items passed, 1945 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       2 of 2 items passed, 146 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS dfse: 30 passed; not applicable: frozen, antenna, rebuilt, levels

8.3 Views
---------

``make views`` builds the hand-off views in ``build/views`` (run r14). ``make
check-views`` checks them and shows each of eight damaged copies failing, among them
an abstract with two bits of a bus swapped, and ``make compare-views`` compares the
models with the block. The views are built, not committed. The next table gives
them.

===========================  =====================================================
View                         Files
===========================  =====================================================
Layout                       ``dfse.gds`` (SRAMs as empty cells)
Netlists                     ``dfse.v``, ``dfse.pg.v`` (with supplies)
Abstract                     ``dfse.lef`` (pins as the pin plan places them, VDD
                             and VSS on the M9 straps)
Parasitics                   ``dfse.spef``
Constraints                  ``dfse_func.sdc``, ``dfse_shift.sdc``
Timing models                ``dfse_func_SS.lib``, ``_TT``, ``_FF`` and
                             ``dfse_shift_SS.lib``, ``_TT``, ``_FF``
Release set-up and bank map  ``scripts/release_setup.tcl`` (``make release``), the
                             bank map document
===========================  =====================================================

9 Release 1.0
=============

Release 1.0 is commit ``75967e8``, signed off by run r11 against the record of run
r10, with the layout of run r08. Its layout stays buildable from that commit. In a
clean checkout of it with an empty build folder, the command of section 2 writes
``build/layout/dfse_final.def`` with the SHA-256 given there (runs r11 and r14), and
``make signoff-release`` and ``make views`` give its sign-off and views.
