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
lie below DR-3's threshold of 42,800, so M = 9 comes nearest. The change to M = 9
was derived as the plan asks, in the survivor count document, and reviewed again.
The review found a select of 14 levels that keeps the best 9 of 36 with only
survivor 0 in place, so M = 9 fits the eight-stage ring, at about 48,100 to 50,200
synthesized cells (an estimate).

The requirements state the block's size as about 48,000 placed cells, and the
plan's 48,000 carries about 3,000 hold buffers at the SRAM inputs that no synthesis
holds (finding DR-12). On that basis M = 8 is nearest: the routed layout holds
45,472 standard cells (run r03), against about 54,000 estimated at M = 9. M
therefore stays at 8. This names a basis that the plan's rule left open, and on the
literal basis M = 9 would follow (finding DR-15).

Not run
=======

No netlist at M = 9 was placed. The M = 9 counts rest on unit syntheses of modified
copies of the RTL, and are estimates.
