=========================================
Run r18: power of release 1.2 by kind
=========================================

Run r18 measured the power of the release 1.2 layout before any change for
release 1.3, and grouped it by kind of cell and by unit. The layout was the ECO
layout of run r16 (routed DEF ``3383bffe...29ec``), judged at commit ``cfaef55``::

    signoff run signoff/dfse_eco.toml --only power -j 4 --out OUT
    make power-breakdown POWER_RUN=OUT

Power
=====

The power check ran the bench's workload (3,271 ns, every slot valid) on the final
netlist at TT with the extracted parasitics, and passed in 511 s::

    PASS  power        4 of 4 items passed, 511 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: the power of fakeram_256x64, fakeram7_256x32 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    figures: power_mw=72.37

The next table gives the figures of the report, in mW.

====================  =======
Figure                mW
====================  =======
power                 72.37
internal              44.30
switching             12.68
leakage               1.40
clock                 2.97
sequential            13.32
combinational         13.83
macro                 42.25
====================  =======

Internal, switching and leakage add up to 58.37 mW, the sum of the instance table.
The other 14.00 mW are the specification's fixed power per macro (1.5 mW for each
256x64 and 1.0 mW for each 256x32), which the command adds to the macro figure.
The ten SRAMs therefore carry 42.25 mW, not 14.0 mW, and the standard cells 30.12
mW. Each SRAM's own 2.82 mW is almost all the clock pin's internal power in its
timing model (1.345 pJ on each edge, whatever the chip enable). The macro figures
rest on typical-only views and are estimates.

Breakdown
=========

``scripts/power_breakdown.py`` sorts each instance of the table into one kind, and
each combinational cell into the unit of the nearest register or macro that it
feeds. The register split estimates the clock-pin part from the median energy per
clock edge of the registers whose outputs never change (0.627 fJ for an SDFHx1),
so it is an estimate. The tables are in the specification, section 8.1. The main
lines of the output were::

    SRAMs                                 10     28.2495    48.40%
    clock-tree buffers                   329      2.9677     5.08%
    register clock pins (estimate)      7245      8.0680    13.82%
    register data (estimate)                      5.2159     8.94%
    hold buffers                        2523      1.1483     1.97%
    repair buffers                      2246      1.7431     2.99%
    combinational logic                34340     10.8587    18.60%
    total                             115832     58.3701   100.00%

Of the hold buffers, 756 lie on the SRAM inputs and draw 0.72 mW, 670 feed the
coefficient file's gated registers, and the rest feed pipeline registers. Outside
the coefficient file, which is gated per port, about 190 registers have an
enable, and together they draw 0.2 mW. Every other register loads on every cycle
of the workload.

Decision
========

The history macros draw 22.59 mW, although each bank pair is accessed in three
cycles of four in steady state. A clock gate on each pair (specification, section
8.3) was put first in the plan, with an expected 5.4 mW, and the SRAM hold buffers
and power recovery after it.

What was not checked
====================

- Glitch power, which the command leaves out.
- The split of register power is estimated from the registers that never change,
  not measured pin by pin.
- The 756 SRAM hold buffers were counted by tracing each hold buffer to its loads
  in the routed netlist with a scratch script, which is not committed.
