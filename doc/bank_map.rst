=========================
Valparaiso-DFSE bank map
=========================

1 History banks
===============

The path history is held in four bank pairs of two ``fakeram_256x64`` macros each.
Both macros of a pair take one address and one write enable, so a pair behaves as
one 256 x 120-bit memory, but each macro has its own chip enable and clock gate. The
lo macro holds every parent and is accessed in every write and read of the pair. The
hi macro holds decisions only and is left out of merge reads. Row ``32 s + p`` of a
bank holds the history row of port ``s`` at position ``p`` of the block that the bank
holds.

The next table gives the instance of each macro, from the top module ``dfse``. A
flattened netlist joins the levels with a period instead of a slash.

=====  ================================  ================================  =========
Bank   lo macro                          hi macro                          Row
=====  ================================  ================================  =========
0      ``u_history/u_bank0/u_lo/u_mem``  ``u_history/u_bank0/u_hi/u_mem``  north
1      ``u_history/u_bank1/u_lo/u_mem``  ``u_history/u_bank1/u_hi/u_mem``  north
2      ``u_history/u_bank2/u_lo/u_mem``  ``u_history/u_bank2/u_hi/u_mem``  south
3      ``u_history/u_bank3/u_lo/u_mem``  ``u_history/u_bank3/u_hi/u_mem``  south
=====  ================================  ================================  =========

Entry ``j`` of a history row is survivor ``j``'s parent (3 bits) and decision (12
bits). The lo macro holds the eight parents and the decisions of entries 0 to 2,
and the hi macro the decisions of entries 3 to 7. Macro bits 63:60 are written as
zero and never read. The next table gives the bits of each entry.

=====  ===========  =============  ===============
Entry  Parent (lo)  Decision bits  Decision macro
=====  ===========  =============  ===============
0      38:36        11:0           lo
1      41:39        23:12          lo
2      44:42        35:24          lo
3      47:45        11:0           hi
4      50:48        23:12          hi
5      53:51        35:24          hi
6      56:54        47:36          hi
7      59:57        59:48          hi
=====  ===========  =============  ===============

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
is read and written in the same cycle. A lo macro's chip enable is high only in
cycles that read or write its pair, and a hi macro's only in cycles that write or
decode read it.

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

Row ``16 s + q`` holds the final decisions of port ``s`` at positions ``2q`` and
``2q + 1`` of the block, so rows 0 to 127 are used. The next table gives the bits of
a row.

=====  ==================================================
Bits   Content
=====  ==================================================
11:0   decision of position 2q as read by the decode pass
12     valid of position 2q, low when a pair holds the code 3'b100
24:13  decision of position 2q + 1
25     valid of position 2q + 1
31:26  zero, never read
=====  ==================================================

A macro is written in decode order for 256 cycles and then read in capture order for
the next 256, while the other macro takes the following block. Decode order brings
the odd position of a row first, which waits in a register until the even one
arrives in the next cycle, and the row is written then. Capture order reads a row
at its even position, and the odd half waits in a register of its port until that
port's next slot, eight cycles later. Each macro is therefore clocked in 128 of the
256 cycles of each window, through its own clock gate. Reads start once the first
block of the schedule has been written, so the decision port stays invalid until
then.
