=====================================================
Run r01: first synthesis count and the survivor count
=====================================================

The full RTL at M = 8 was synthesized by ``make synth`` at commit ``a45f54b``, at
SS with LVT and SLVT cells, every register kept and the core clock at 1.0 GHz. The
run decided the survivor count M by the architecture plan's sizing rule (section 1)
and finding DR-3.

Count
=====

The next table gives the count by kind, from the synthesis report of the final RTL
(the first run, on the RTL of the hour before, gave 41,363 cells).

==============  ==========  ============  ==========
Kind            Cells       Of them SLVT  Area (um2)
==============  ==========  ============  ==========
Logic           23,096      2,437         2,916.0
Flops           7,364       5             2,148.0
Inverters       10,811      2,658         481.1
Buffers         122         1             11.5
Clock gates     8           0             2.2
Ties            2           0             0.1
Standard cells  41,403      5,101         5,559.0
Macros          10                        6,191.7
==============  ==========  ============  ==========

The SLVT share is 12.3%. The recursion holds 33,905 of the cells (path extension
15,545, select 12,817, path state 5,543), and the memory side only 1,452 against the
plan's 5,000.

Decision
========

Read as written, the rule compares the first count with 48,000, and 41,403 cells
lie below DR-3's threshold of 42,800, so M = 9 would come nearest. The plan's
48,000 carries about 3,000 hold buffers at the SRAM inputs that no synthesis holds
(finding DR-12), and on that basis M = 8 comes nearest. The change to M = 9 was
derived as the plan asks, in the survivor count document, and reviewed again. Best
9 of 36 needs 19 compare-exchange levels in the best bitonic network found (17 in a
shallower one), against the 14 that the eight-stage ring holds at three levels a
stage, and no placed stage has the slack to take the rest. M therefore stays at 8,
the nearest value that can be built at 1.0 GHz. The review's findings are rows of
the design review table.

Not run
=======

No netlist at M = 9 was placed. The M = 9 counts rest on unit syntheses of modified
copies of the RTL, and are estimates.
