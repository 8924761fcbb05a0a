=====================================================
Run r25: record of release 1.4, the metal-only ECO
=====================================================

Run r24 made the ECO layout of release 1.4 and passed its logic, timing and layout
checks without a bench. The patched reference model and bench then came in
(``eco/ports_disabled_at_reset_bench.patch``), and this run judged the whole ECO
configuration and renewed its record: ``make signoff SIGNOFF_ARGS=--record
NUM_CORES=8`` at commit ``0c717e0``, which makes the ECO stage and runs
``signoff/dfse_eco.toml`` and the ECO's own checks. The routed DEF was the one of
run r24, ``27aa28b5...5e6e``.

Sign-off
========

The run gave SIGNOFF PASS with 30 checks in 29 minutes (``runs/r25_record.txt``).

.. code-block:: text

   PASS  frozen       11 of 11 items passed, 141 s
   PASS  equiv        6 of 6 items passed, 529 s
   PASS  bench        16 of 16 items passed, 813 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  faults       4 of 4 items passed, 412 s
   SIGNOFF PASS dfse_eco: 30 passed; not applicable: antenna, rebuilt, levels, record

Frozen kept ``base_layers``, ``placement``, ``ports``, ``pins``, ``pin_order``,
``outline`` and ``clock_tree`` against the routed DEF of release 1.3, with M8, M9,
V7 and V8 unchanged, and counted 62 nets rerouted. The goals held 0 cells added,
removed, moved and resized, and the power at 62.60 mW against 65.0. equiv proved
the layout netlist equal to the resynthesized patched RTL, and rtl to the patched
RTL. The four faults were caught, the bank enable fault by ``make
eco-check-bank-enables``.

The next table gives the figures against release 1.3. Its figures come from run
r20, and setup at FF and the shift mode from the timing report of release 1.3's
last sign-off run kept in the build, since run r20's report is no longer kept.

=======================================  =====================  =====================
Figure                                   Release 1.3            Release 1.4
=======================================  =====================  =====================
Setup slack at SS, TT, FF (ps)           +36.6, +297.3, +433.8  +36.6, +297.3, +433.8
Hold slack at SS, FF (ps)                +26.6, +7.1            +26.6, +7.1
Shift setup at SS (ps)                   +839.1                 +776.3
Clock slew at TT (ps)                    42.3                   42.3
Port register skew, clk at SS (ps)       5.7                    5.7
Power on the workload (mW), an estimate  63.89                  62.60
IR drop VDD, VSS (%), an estimate        1.11, 1.32             1.06, 1.31
Synthesized cells                        41,640                 41,914
Placed cells, SLVT share                 46,556, 9.5%           46,556, 9.5%
Wire length (um)                         292,040                293,366
Coverage, lines and branches             100%, 100%             100%, 100%
Mutants caught, default draw             29 of 30, 18 of 20     29 of 30, 18 of 20
Gate simulation                          24 of 24               24 of 24
=======================================  =====================  =====================

The worst shift-mode path now runs from ``u_cdc.held_port_enable[1]`` through a
spare of cluster 3 to ``u_cdc.port_enable[1]``, 62.8 ps below release 1.3's
worst in that mode. Power on the workload is lower because the patched bench
keeps every port disabled for its first 558 cycles. The synthesized count is that
of the patched RTL, which the equivalence check compares. The layout's cells are
those of release 1.3. Hold at FF moved from +7.142 to +7.116 ps on the same path
(``u_path.stage_carry[161]`` to ``u_path.path_h1[32]``), which the ECO does not
route. The cause of the 0.026 ps was not traced.

Mutants at seeds 2 and 3 ran on the same patched sources in runs of their own, at
commit ``973d2cb``: 29 of 30 and 19 of 20, and 27 of 30 and 19 of 20, with the
survivors of release 1.3. Every mutant in the APB registers, the crossings and the
ingress was caught in all three draws. The survivor that holds a bank pair's
enable high (default draw, number 91) is seen by the bank enable check, not by the
bench.

Own checks
==========

``make signoff`` then ran the ECO's own checks on the same layout, and they
passed: floorplan with the pin plan, scan shift through 9 chains, SLVT share 9.5%,
clock tree (clk skew 24.8 ps, insertion 197.1 ps at SS), constant flops (32, the
29 spare flops and 3 synchronizer first stages), the bank enable check in all 12
runs, the region DRC, the mask comparison (12 layers, none below M1) with its
self-test, and the spare tables against the layout.

What failed or was not checked
==============================

- The first window of the steady-state power run failed its own check on the
  patched bench, because the bench enables the ports later (run r26).
- Release 1.3's setup slack at FF was given as +341.7 ps in run r20's record. Its
  kept timing report for the same routed DEF gives +433.8 ps, which this run
  repeats, so the table gives the latter.
- The drc check drew the 52 windows of seed 0. The project's region DRC covers
  the box of the moved cells.
