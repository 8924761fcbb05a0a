=========================
Valparaiso-DFSE bank map
=========================

1 History banks
===============

The path history is held in four bank pairs of two ``fakeram_256x64`` macros each.
Both macros of a pair take one address, one chip enable and one write enable, so a
pair behaves as one 256 x 120-bit memory. Row ``32 s + p`` of a bank holds the
history row of port ``s`` at position ``p`` of the block that the bank holds.

The next table gives the instance of each macro, from the top module ``dfse``. A
flattened netlist joins the levels with a period instead of a slash.

=====  ================================  ================================  =========
Bank   Entries 0 to 3                    Entries 4 to 7                    Row
=====  ================================  ================================  =========
0      ``u_history/u_bank0/u_lo/u_mem``  ``u_history/u_bank0/u_hi/u_mem``  north
1      ``u_history/u_bank1/u_lo/u_mem``  ``u_history/u_bank1/u_hi/u_mem``  north
2      ``u_history/u_bank2/u_lo/u_mem``  ``u_history/u_bank2/u_hi/u_mem``  south
3      ``u_history/u_bank3/u_lo/u_mem``  ``u_history/u_bank3/u_hi/u_mem``  south
=====  ================================  ================================  =========

Entry ``j`` of a history row holds survivor ``j``'s parent (3 bits) above its
decision (12 bits), in row bits ``15 j + 14`` to ``15 j``. Row bits 59:0 go to the lo
macro and row bits 119:60 to the hi macro, each at macro bits 59:0. Macro bits 63:60
are written as zero and never read. The next table gives the bits of each entry.

=====  =====  ===========  =============
Entry  Macro  Parent bits  Decision bits
=====  =====  ===========  =============
0      lo     14:12        11:0
1      lo     29:27        26:15
2      lo     44:42        41:30
3      lo     59:57        56:45
4      hi     14:12        11:0
5      hi     29:27        26:15
6      hi     44:42        41:30
7      hi     59:57        56:45
=====  =====  ===========  =============

The pointer select of each pair reads one row and passes on only the entry of the
current survivor, so 15 bits leave a bank in each cycle of a traceback.

2 Bank rotation
===============

Period 0 starts with the first row of the schedule, and block ``j`` is written in
period ``j``. The roles of the detector specification, section 4, therefore fall on
the banks as the next table gives. Decode reads start at cycle 112 of the period.

=======  =======  ======  =======================  ========================
j mod 4  Written  Merged  Decoded from cycle 112   Decoded until cycle 112
=======  =======  ======  =======================  ========================
0        0        3       2                        1
1        1        0       3                        2
2        2        1       0                        3
3        3        2       1                        0
=======  =======  ======  =======================  ========================

Merge reads start in period 2 and decode reads in period 2 at cycle 112, the first
cycles at which the block they need has been written since the core reset. No bank
is read and written in the same cycle, and a bank's chip enable is high only in
cycles that read or write it.

3 Reorder buffer
================

The reorder buffer is two ``fakeram7_256x32`` macros. The next table gives their
instances and the blocks that each holds.

======  ===============================  ===========  =========
Macro   Instance                         Blocks       Row
======  ===============================  ===========  =========
0       ``u_reorder/u_buf0/u_mem``       even         north
1       ``u_reorder/u_buf1/u_mem``       odd          south
======  ===============================  ===========  =========

Row ``32 s + p`` holds the final decision of port ``s`` at position ``p`` of the
block. The next table gives the bits of a row.

=====  ==================================================
Bits   Content
=====  ==================================================
11:0   decision as read by the decode pass
12     valid, low when a pair holds the code 3'b100
31:13  zero, never read
=====  ==================================================

A macro is written in decode order for 256 cycles and then read in capture order for
the next 256, while the other macro takes the following block. Reads start once the
first block of the schedule has been written, so the decision port stays invalid
until then.
