==========================================
Run r38: sign-off record of release 1.6
==========================================

Cause
=====

Register revision 5 changed three units of the RTL (run r37), so the sources were
laid out again from the same floorplan, pin plan, power grid and clock structure,
and signed off with the record renewed.

Run
===

At commit ``a1907fc``, ``make signoff SIGNOFF_ARGS=--record`` rebuilt nothing but
the layout (``make gds``, 8 threads, routed DEF ``85f5d2a2...0196``), ran the sign-off
command on ``signoff/dfse.toml`` with the power goal in the steady-state window, the
window check, the whole workload's power (``signoff/dfse_workload.toml``), the
steady state of the workload with seed 2 (``signoff/dfse_second_seed.toml``) and the
project's own checks. The sign-off command's lines:

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  faults       4 of 4 items passed
   SIGNOFF PASS dfse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   power window: PASS, 2400 to 3424 ns, 1 schedule periods, dec_valid high throughout

``runs/r38_record.txt`` holds the excerpts of the whole run.

Before and after
================

The next table gives release 1.5 (run r30) against release 1.6 (this run). Power
and IR drop rest on the SRAMs' typical-only views and are estimates.

===========================================  ========================  ========================
Figure                                       Release 1.5 (r30)         Release 1.6 (r38)
===========================================  ========================  ========================
Power in steady state, whole workload (mW)   61.91, 57.36              62.15, 57.60
Power in steady state, seed 2 (mW)           61.89 (run r39)           62.12 (run r39)
Setup slack at SS, TT, FF (ps)               +37.1, +298.2, +349.5     +38.7, +222.4, +286.5
Hold slack at SS, TT, FF (ps)                +25.2, +15.5, +8.7        +23.7, +14.7, +8.6
Shift setup at SS (ps)                       +835.5                    +837.6
Clock slew at TT, port register skew (ps)    41.8, 4.1                 41.9, 4.4
clk skew and insertion at SS, own report     23.2, 200.6               18.4, 202.1
IR drop VDD, VSS                             1.11%, 1.05%              1.10%, 1.16%
Synthesized, placed cells                    42,247, 47,059            42,043, 47,253
SLVT share                                   6.5%                      8.7%
Latency, tentative, symbols per kcycle       896, 10, 1000             896, 10, 1000
Coverage (lines, branches at 100%)           619, 200                  620, 200
Mutants at the default draw                  28/30, 18/20              28/30, 17/20
Gate simulation                              24 of 24                  24 of 24
===========================================  ========================  ========================

Setup at TT and FF fell by 76 and 63 ps on paths through the SRAMs. Their
typical-only views keep the same delay at every corner, so those paths gain
nothing from the faster corners, and the slow corner still binds at +38.7 ps.

What failed or was not checked
==============================

- The default draw of mutants left five survivors. Four are those of release 1.5
  (an SRAM clock gate's enable, a reorder write enable, a bank access enable and a
  merge flag). The fifth, ``config_acknowledge || rst_cfg_n`` stuck at 1 in the
  configuration handshake, changes the outcome of a write held across an APB reset
  whose edge ``k`` equals ``c``, where the bench accepted either outcome. The bench
  was given the stricter expectation afterwards (run r41 holds the release).
- Mutants at seeds 2 and 3 ran in runs of their own on the bench of this run and
  are given in the release run's record.
