=============================================
Run r20: record of the release 1.3 layout
=============================================

Run r20 judged the full layout of the sources at commit ``3830abf`` by the whole
sign-off run, with the record renewed. The sources hold the function of release
1.2, the history bank clock gates, power recovery on the global routes and the
spare cells. The layout was built at four threads and the run took 40 minutes at
eight::

    make gds NUM_CORES=4
    signoff run signoff/dfse.toml -j 8 --record
    make checks CHECK_DEF=build/layout/dfse_final.def SCAN_NETLIST=build/layout/dfse_final.v CONSTANT_NETLIST=build/layout/dfse_final.v
    make power-breakdown

The routed DEF has SHA-256 ``a8fbb84ba199ef5a3c9101ae1adc0a4e13308c32c660504f5a23ecfd04bf08e8``.

Sign-off
========

The run gave SIGNOFF PASS with 29 checks passed, goals and faults among them, and
wrote 17 figures under ``dfse`` in ``runs/signoff.csv``. The new goal of at most
65.0 mW passed at 63.89 mW. The faults check planted three faults in copies of the
project, and each failed its item: the withdrawn macro, the duplicate compare bit
and the RESTART clear at the completing edge, which now patches the RTL itself. The
last lines were::

    PASS  power        4 of 4 items passed, 1559 s
    PASS  ir           2 of 2 items passed, 1644 s
    PASS  mutants      2 of 2 items passed, 1664 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       3 of 3 items passed, 593 s
    SIGNOFF PASS dfse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The own checks passed on the same layout: the floorplan with the pin plan, the scan
shift through nine chains of 897, 898 (seven) and 75 flops, the four-state reset
states, the SLVT share (9.5%), the clock tree (clk skew 24.8 ps, insertion 197.1 ps
at SS), the constant flops and the spare table, whose three damaged inputs failed.
Their self-tests passed. ``runs/r20_record.txt`` is the excerpt.

Mutants at seeds 2 and 3 ran in runs of their own on the same sources::

    signoff run signoff/dfse.toml --only mutants --seed N -j 3 --out OUT   (N = 2, 3)

Seed 2 caught 29 of 30 and 19 of 20, and seed 3 27 of 30 and 19 of 20, the figures of
release 1.2. The survivors are those of release 1.2 (README, open items). Among them
a history bank enable stuck high now opens that pair's clock gate in idle cycles,
which costs power and changes nothing at the ports.

Before and after
================

The next table compares release 1.3 with release 1.2 (runs r16 and r18). Power and
IR drop rest on the SRAMs' typical-only views and are estimates.

==========================  ==============  ==============
Figure                      Release 1.2     Release 1.3
==========================  ==============  ==============
Power at TT (mW)            72.37           63.89
History macros (mW)         22.59           14.73
Reorder macros (mW)         5.66            5.65
Fixed power per macro (mW)  14.00           14.00
Registers (mW)              13.32           13.36
Combinational logic (mW)    10.86           10.68
Clock-tree buffers (mW)     2.97            2.94
Repair buffers (mW)         1.74            1.39
Hold buffers                2,523, 1.15 mW  2,267, 1.05 mW
Spare cells (mW)                            0.002
Leakage (mW)                1.40            1.37
Setup slack at SS (ps)      +51.4           +36.6
Setup slack at TT, FF (ps)  +296.2, +338.9  +297.3, +341.7
Hold slack at SS, FF (ps)   +19.2, +8.6     +26.6, +7.1
Shift setup at SS (ps)      +829.1          +839.1
Clock slew at TT (ps)       41.3            42.3
clk skew, insertion (ps)    23.3, 210.7     24.8, 197.1
Port register skew SS (ps)  4.9             5.7
IR drop VDD, VSS (%)        1.15, 1.41      1.11, 1.32
Synthesized cells           41,778          41,640
Placed cells                47,163          46,556
SLVT share                  17.9%           9.5%
Cell area (um2)             6,606.2         6,594.8
Wire length (um)            298,639         292,040
==========================  ==============  ==============

Setup at SS fell by 14.8 ps. The worst path now runs from stage 2 of the extension
to stage 3 of the select network (``u_extend.s2_complement_sum[175]`` to
``u_select.s3_kept[250]``), which the bank gates do not touch. The repair after the
tree left a different threshold mix (SLVT 9.5% against 17.9%), and power recovery
gave slack down to its 15 ps margin on the global routes. That is setup slack spent
for power, and it stays above 0. Hold at FF fell by 1.5 ps, on a scan path within
the path state (``u_path.stage_carry[161]`` to the scan input of
``u_path.path_h1[32]``).

Short core reset
================

A scratch copy of the bench had the ``rst_n`` pulse of its reset pulse case cut from
30 ns to 3, 5 and 8 ns, and ran that case alone at seeds 2 and 12 on the sources of
this run::

    tb/run.sh "+test=reset_pulses +seed=N"

At 5 and 8 ns it passed at both seeds. At 3 ns it failed at both, but only because
the bench's own APB access, set up at the first pclk edge after the pulse, could no
longer be scheduled::

    MISMATCH APB 008: setup edge 38 has already passed

A ``rst_n`` pulse shorter than the specified 30 ns is therefore still not shown to
fail through the design (DR-37).

What was not checked
====================

- Glitch power, which the command leaves out.
- The drc check drew 52 of the die's 260 windows at seed 0. The windows drawn over
  seeds 1 to 40 are counted in ``runs/r21_drc_windows.txt``, with no deck run.
- The abstract's pins were held to release 1.2's by ``scripts/lef_pins_compare.py``
  on the views of this layout and those of run r17. They passed, with all 212 pins
  equal.
