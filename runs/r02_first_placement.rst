===================================
Run r02: first placement at 1.0 GHz
===================================

The full-size netlist was placed on the planned floorplan by ``make place`` at
commit ``2ba37f7`` (the stage report lines come from the rerun at commit
``3faa9b0``, which changed only the report). The run asked whether the eight-stage
cut of the recursion (finding DR-1) closes at SS once scan flops, clock gates, the
5% derate and the 30 ps setup uncertainty are in, before any clock tree.

Result
======

Placement met the clock at SS with 58.0 ps to spare, well inside the 50 ps
allowance. The next table gives the flow's figures (placement parasitics, ideal
clocks).

=====================  ===============
Figure                 Value
=====================  ===============
Setup WNS, SS          +58.0 ps
Setup TNS, SS          0
Hold WNS, SS           +11.3 ps
Setup WNS, FF          +301.9 ps
Hold WNS, FF           -11.7 ps (no hold repair yet)
Placed cells           43,231
Design area            12,692 um2 (54%)
Die                    198.97 x 125.86 um
=====================  ===============

The worst path into each recursion stage is listed below, from the flow's stage
report (FLW-0785). No stage holds more than three compare-exchange levels.

=====  ==========  ==================================  ======================================
Stage  Slack (ps)  From                                To
=====  ==========  ==================================  ======================================
1      58.7        ``u_ingress.s0_proc``               ``u_extend.s1_error_a[41]``
2      61.9        ``u_extend.s1_error_b[101]``        ``u_extend.s2_complement_sum[158]``
3      58.0        ``u_extend.s2_pattern_sum[137]``    ``u_select.s3_group[202]``
4      72.8        ``u_select.s3_group[456]``          ``u_select.s4_group[387]``
5      61.7        ``u_select.s4_group[465]``          ``u_select.s5_group[145]``
6      66.6        ``u_select.s5_group[72]``           ``u_select.s6_group[16]``
7      81.5        ``u_select.s6_group[113]``          ``u_select.s7_group[57]``
8      77.6        ``u_select.s7_group[35]``           ``u_path.path_metric[21]``
=====  ==========  ==================================  ======================================

Stage 1 is tightest through the fan-out of ``s0_proc``, which selects between the
held and the start state for every survivor. The fast corner's -11.7 ps of hold is
on the reorder macro's address and is left to hold repair after the clock tree.

Checks on the placed design
===========================

The placement gate passed (no unconstrained endpoint, no constraint matching
nothing, macros fixed and unturned inside the core, every supply pin connected),
after its first run had found the scan-enable buffers off the supply nets. The
floorplan and scan check passed. The scan shift simulation passed on all nine chains
(910 or 911 clk flops in chains 0 to 7, 73 pclk flops in chain 8). The equivalence
check proved the stitched netlist equal to the RTL in 43 s. The early sign-off run
passed its sdc, constrained and exceptions checks.

Not checked
===========

Clock skew and insertion (no tree yet), routing, parasitics from extraction, and
every sign-off check that needs a routed layout.

The layout picture is ``runs/placed.png``, made by ``make picture``.
