===================================================
Run r16: record of the ECO layout of release 1.2
===================================================

The ECO layout of run r15 was judged by the whole sign-off run of its own
configuration, with the record renewed, at commit ``116dfb1``::

    make signoff SIGNOFF_ARGS=--record NUM_CORES=8

The run built nothing new: release 1.1 rebuilt from its commit, the patched RTL's
netlist and the ECO layout were those of run r15, with the routed DEF
``3383bffe...29ec``.

Sign-off
========

The run gave SIGNOFF PASS with 30 checks passed, lock, frozen, faults and goals
among them. The frozen check held ports, pins, pin order, outline, clock tree and
placement to the routed DEF of release 1.1, with the 21 removed gates excepted.
The faults check planted three faults in copies of the project, and each failed
its item: the RESTART clear taken at the completing edge (bench run ``apb``), the
duplicate compare bit (bench run ``duplicates``) and the withdrawn macro (release
check). The goals of the ECO held: no start cell moved or resized, and 59 cells
added against at most 470. The record wrote 17 figures under ``dfse_eco`` in
``runs/signoff.csv``. The last lines were::

    PASS  faults       3 of 3 items passed, 615 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 158 s
    SIGNOFF PASS dfse_eco: 30 passed; not applicable: antenna, rebuilt, levels, record

The own checks then passed on the same layout: the floorplan with the pin plan,
the scan shift through nine chains of 897, 898 (seven) and 75 flops, the SLVT share
(17.9%), the clock tree (clk skew 23.3 ps, insertion 210.7 ps at SS) and the
constant flops. The platform's DRC deck on the ECO region passed, and its damaged
copy failed. The run took 47 minutes in all. ``runs/r16_record.txt`` is the
excerpt.

Before and after
================

The next table compares the ECO layout with release 1.1 (runs r12 and r14).

==========================  ==============  ==============
Figure                      Release 1.1     Release 1.2
==========================  ==============  ==============
Setup slack at SS (ps)      +51.4           +51.4
Setup slack at TT, FF (ps)  +296.2, +338.9  +296.2, +338.9
Hold slack at SS, FF (ps)   +19.2, +8.6     +19.2, +8.6
Shift setup at SS (ps)      +840.0          +829.1
Shift hold at FF (ps)       +8.6            +8.6
Placed cells                47,125          47,163
Synthesized cells           41,965          41,778
Cell area (um2)             6,604.2         6,606.2
Wire length (um)            298,407         298,639
Power at TT (mW)            72.37           72.37
IR drop VDD, VSS (%)        1.15, 1.41      1.15, 1.41
Clock slew at TT (ps)       41.3            41.3
Cells added, removed                        59, 21
Cells resized, moved                        0, 0
Nets rerouted                               149
==========================  ==============  ==============

The figures of power, drop and SRAM timing rest on the SRAMs' typical-only views
and are estimates. The one loss is 10.9 ps of setup in mode shift at SS, whose worst
path is now ``u_cdc.held_events[2]`` to ``u_regs.status[2]``: the event bits reach
the TAG_ERR flops through the new cone, which adds the RESTART clear term to their
data input. That path is a crossing in mode func and is timed only in mode shift,
where both clocks run at 10 ns. The synthesized count is that of the new netlist,
which synthesis mapped afresh, and not of the layout. The signed-off count of nets
rerouted (149) holds the 59 new nets, the 21 removed ones and 69 with new pins or
wires.

What was not checked
====================

The drc check drew 52 windows, one of the four that hold the new cells among them.
The region check with the platform's deck stands in for the other three. Mutants
ran at the default draw in this run. Seeds 2 and 3 ran in runs of their own on the
same RTL: 29 of 30 and 19 of 20, and 27 of 30 and 19 of 20, the survivors those of
release 1.1, and every mutant in the register unit caught.
