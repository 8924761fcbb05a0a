==============================================
Run r30: record of the release 1.5 layout
==============================================

Run r30 judged the full layout of the sources by the whole sign-off run, with the
record renewed, the power goal of 65.0 mW in the steady-state window, the window
check, the whole workload's power and the project's own checks. The sources hold
release 1.4's function with the SRAM clock measures of run r29. The layout was built
at eight threads at commit ``00aebe8``, and the run was made at commit ``e67b96f``,
which adds only the regenerated spare table::

    make gds
    make signoff SIGNOFF_ARGS=--record

The routed DEF has SHA-256
``a19f120a01a2772d41d52fb0c2878e7f4ec5afb52db1e4330ca8025fd557e63e``. The run took 42
minutes. ``runs/r30_record.txt`` is the excerpt.

First run
=========

The first run of ``make signoff`` (commit ``070a1ce``, routed DEF ``3c20388d...8f06``)
gave SIGNOFF PASS with 29 checks and passed the window, the whole workload and every
own check but one. The constant flop check failed::

    FAIL  u_reorder.macro_address[0][7]$_DFF_P_: next state constant 1
    FAIL  u_reorder.macro_address[1][7]$_DFF_P_: next state constant 1
    constant flops: 34 found in build/layout/dfse_final.v, 2 not allowed

The reorder rows of two decisions use addresses 0 to 127, and the address registers
kept their top bit, which was always 0. Commit ``00aebe8`` holds the addresses as 7
bits and ties the top address pin at the macro. The layout was built again, the
spare table regenerated (493 spares, every one free), and the run repeated.

Sign-off
========

The run gave SIGNOFF PASS with 29 checks passed, goals and faults among them, and
wrote 17 figures under ``dfse`` in ``runs/signoff.csv``. The power goal held in the
window at 61.91 mW, and the whole workload's run held it at 57.36 mW. The faults
check planted four faults and each failed its item, the bank enable fault with both
gates of pair 1 held open among them. The last lines were::

    PASS  mutants      2 of 2 items passed, 1479 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       4 of 4 items passed, 506 s
    SIGNOFF PASS dfse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    power window: PASS, 2400 to 3424 ns, 1 schedule periods, dec_valid high throughout

The own checks passed: the floorplan with the pin plan, the scan shift through nine
chains of 914 and 915 flops (eight) and 75, the four-state reset states, the bank
enables in all 12 bench runs, the SLVT share (6.5%), the clock tree (clk skew 23.2
ps, insertion 200.6 ps at SS), the constant flops and the spare table, whose six
damaged inputs failed.

Mutants at seeds 2 and 3 ran in runs of their own on the sources of commit
``00aebe8``::

    signoff run signoff/dfse.toml --only mutants --seed N -j 3 --out OUT   (N = 2, 3)

Seed 2 caught 29 of 30 and 19 of 20, and seed 3 27 of 30 and 20 of 20. The default
draw caught 28 of 30 and 18 of 20. Every survivor is of a kind that release 1.4 left
too (open items, section 5.2). One takes a new place: the hi macro's gate enable of
pair 1 held at 1, which opens that gate in merge reads and costs only power. The
bench cannot see it at the ports, and the bank enable check fails on it (its
self-test case with the hi gates held open).

Before and after
================

The next table compares release 1.5 with release 1.4 (runs r25, r28 and r31). Power
and IR drop rest on the SRAMs' typical-only views and are estimates.

====================================  ==============  ==============
Figure                                Release 1.4     Release 1.5
====================================  ==============  ==============
Power in steady state (mW)            66.93 (r28)     61.91
Power on the whole workload (mW)      62.60           57.36
Setup slack, SS / TT / FF (ps)        +36.6 / +297.3  +37.1 / +298.2
                                      / +341.6 (r31)  / +349.5
Hold slack, SS / TT / FF (ps)         +26.6 / +15.7   +25.2 / +15.5
                                      / +7.1          / +8.7
Shift setup at SS (ps)                +776.3          +835.5
Clock slew at TT (ps)                 42.3            41.8
Port register skew (ps)               5.7             4.1
clk skew / insertion at SS (ps)       24.8 / 197.1    23.2 / 200.6
IR drop VDD / VSS                     1.06% / 1.31%   1.11% / 1.05%
Synthesized cells (ceiling 96,000)    41,914          42,247
Placed cells                          46,556          47,059
Registers                             7,264           7,398
Cell area (um2)                       6,595           6,701
Wire length (um)                      293,366         300,361
SLVT share                            9.5%            6.5%
Coverage, lines / branches            100% / 100%     100% of 619 /
                                                      100% of 200
Mutants, default draw                 29/30, 18/20    28/30, 18/20
Gate simulation                       24 of 24        24 of 24
Bank enable check, bench runs         12 of 12        12 of 12
Latency, tentative, throughput        896, 10, 1000   896, 10, 1000
====================================  ==============  ==============

Release 1.4's clock-tree figures are release 1.3's, whose tree it kept (run r20).
Release 1.4's setup at FF was given as +433.8 ps, from the register-to-register
paths of a kept report. The slack check, which counts the output paths as well,
gives +341.6 ps for it and +341.7 ps for release 1.3 (run r31), as run r20 did. The outline is unchanged, with the die at 198.969
x 125.856 um, the core at 194.886 x 121.500 um and utilization 55.5%.

What failed or was not checked
==============================

- The first run failed the constant flop check, as given above.
- Only the workload's seed 1 was used for power, and glitch power is left out.
- The drc deck ran on seed 0's 52 windows. Run r32 gives the draws of seeds 1 to 40.
