===================================
Run r03: first clock tree and route
===================================

The placed design of run r02 was taken through the clock tree, timing repair,
global and detailed routing, fill and the GDS merge with the hooks of commit
``1086826``, from the synthesized netlist of run r01. Three routed runs were made
before this one, and the record gives the last. The run asked whether the tree, the
hold repair at the SRAM inputs and the routing on M2 to M7 keep the block at
1.0 GHz, and it gave the sign-off command its first routed layout.

Clock tree
==========

The SRAM clock pins were taken off the clk net before the tree was built and hung
afterwards on leaf buffers of their own, each a copy of the nearest register leaf
(finding DR-14). The next table gives the tree's figures from the sign-off clocks
check.

==============================================  ===================
Figure                                          Value
==============================================  ===================
Mean insertion delay, SS / TT / FF              174 / 130 / 105 ps
Skew                                            15.0 ps
Registers on port paths from the mean           8.4 ps at most
Worst clock pin slew at TT                      41.0 ps (limit 60)
SRAM clock pins from the register mean, SS      +1.8 to +8.0 ps
Leaf buffers on clk / pclk                      195 / 9
==============================================  ===================

Timing and routing
==================

Hold repair added 1,217 buffers after the tree and 781 at global route. Global
routing started with 11,644 overflowed tracks and ended at none after three more
passes, with the tightest area at 92%. Detailed routing ended with no violation
after five passes. No wire lies on M8 or M9. The next table gives the sign-off
figures before and after the one fault that this run mended.

========================  =================  ===================  ==============
Figure                    First route        Port buffer mended   This run
========================  =================  ===================  ==============
Setup at SS               +32.8 ps           +34.1 ps             +45.7 ps
Hold at FF                +6.1 ps            +5.8 ps              +6.9 ps
Port buffers              ``coef_valid``     pass                 pass
                          without one
Clock slew at TT          43.5 ps                                 41.0 ps
========================  =================  ===================  ==============

In the first route, timing repair rebuilt the logic behind ``coef_valid`` and
removed its port buffer, which the electrical check failed. A hook now puts a buffer
back on any port that repair left driving logic directly.

The worst setup path at SS runs from stage 2 to stage 3 of the recursion. Hold is
worst at FF on the input ``smp_data[24]`` (+6.9 ps) and into the SRAMs +10.8 ps.
Paths through the SRAMs rest on their typical-only views with a 10% derate, and
are estimates.

Sign-off checks on this layout
==============================

Each group below was run alone with its own output folder, and each passed every
item apart from the pending list's rows, which were still in place: slack,
electrical, clocks, placement, macros, grid, routing, antenna, drc, lvs, crossings,
structure, size, corners, parasitics, sdc, constrained and exceptions. The drc check
ran on 52 of the die's 260 windows, and 33,301 markers fell in rules that stock
blocks break too, which are not judged. The layout holds 45,472 standard cells at
54.5% utilization, 18.5% of them SLVT.

Not run
=======

power, ir, equiv, rtl and gatesim were not run on this layout, nor a whole sign-off
run. The flow's own drop analysis read 8.2% on VDD and 6.8% on VSS, but it feeds the
grid at its default points and not at the bumps, so it is no measure of the
specification's limit.
