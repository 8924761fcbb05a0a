==================================
Valparaiso-DFSE interface
==================================

1 Ports
=======

Every port is registered at the block edge. The next table lists them.

================  =====  ===  =====  =====  ===================================================
Port              Width  Dir  Edge   Clock  Function
================  =====  ===  =====  =====  ===================================================
clk               1      in   south         core clock, 1.0 GHz
rst_n             1      in   south  async  core reset, active low
pclk              1      in   south         APB clock, 100 MHz
presetn           1      in   south  async  APB reset, active low
smp_valid         1      in   west   clk    sample present
smp_port          3      in   west   clk    port tag of the sample
smp_data          32     in   west   clk    sample, pair A in bits 7:0 to pair D in bits 31:24
coef_valid        1      in   west   clk    coefficient update present
coef_port         3      in   west   clk    port of the update
coef_tap          2      in   west   clk    tap 1 to 3 (0 is ignored)
coef_data         32     in   west   clk    tap value, pair A in bits 7:0 to pair D in bits 31:24
tdec_valid        1      out  west   clk    tentative decision present
tdec_port         3      out  west   clk    port of the tentative decision
tdec_data         12     out  west   clk    tentative 4D decision
dec_valid         1      out  east   clk    final decision present
dec_port          3      out  east   clk    port of the final decision
dec_data          12     out  east   clk    final 4D decision
paddr             12     in   south  pclk   APB address (bits 1:0 are ignored)
psel              1      in   south  pclk   APB select
penable           1      in   south  pclk   APB enable
pwrite            1      in   south  pclk   APB write
pwdata            32     in   south  pclk   APB write data
prdata            32     out  south  pclk   APB read data
pready            1      out  south  pclk   APB ready
pslverr           1      out  south  pclk   APB error
scan_en           1      in   south  both   scan shift enable, low in function
scan_in           9      in   south  both   chain inputs (chains 0 to 7 on clk, 8 on pclk)
scan_out          9      out  south  both   chain outputs, low until chains are stitched
================  =====  ===  =====  =====  ===================================================

Samples, taps and decisions are in two's complement. A decision holds 3 bits per
pair, pair A in bits 2:0, with levels -2 to +2. Every data output (``*_port``,
``*_data``) reads zero while its valid is low.

The next table gives the numeric scale at the equalizer boundary, which the
equalizer's output and adaptation must share with the detector.

==============================  =========================================================
Quantity                        Scale
==============================  =========================================================
PAM5 level step                 32 LSBs of ``smp_data``
Ideal sample of level ``a``     ``32 a``, so -64, -32, 0, +32 and +64
Sample range                    -128 to +127, two level steps of headroom either side
Tap ``k`` (``coef_tap`` = k)    sample LSBs that the decision k symbols back adds for a
                                level of +1 (a post-cursor of 0.25 level step is 8)
Tap range                       -128 to +127
Feedback                        the detector subtracts tap k times that decision's level
                                from the sample, for k = 1 to 3
==============================  =========================================================

2 Timing convention
===================

Edges are the rising edges of the port's clock. An input is *captured* at the edge
at which the block's edge register takes it. An output is *driven from* edge ``n``
when the register behind it is updated at edge ``n``, so a receiver takes it at edge
``n+1``.

3 Sample port
=============

3.1 Slots and alignment
-----------------------

The block serves the ports in turn, one slot per cycle, in the order 0, 1, ..., 7,
0, ... A slot counter ``sigma(t)`` gives the port that owns the slot captured at
edge ``t``. It is aligned to the tags on ``smp_port`` after each core reset as
follows.

1. Search: the first sample with ``smp_valid`` high sets ``sigma(t)`` to its tag.
2. Confirm: at the next valid sample, a tag equal to ``sigma(t)`` confirms the
   alignment. A different tag realigns ``sigma(t)`` to that tag, and the next valid
   sample is awaited again.
3. Wait: samples are ignored until the next slot of port 0.
4. Run: the schedule starts at that slot, at edge ``S``. From ``S`` on every slot is
   accepted.

Samples taken in steps 1 to 3 only align the counter and are not processed.
``S`` lies 1 to 8 cycles after the confirming sample.

3.2 Running
-----------

From edge ``S``, the slot captured at edge ``t`` belongs to port ``s = sigma(t)``.

================================================  ====================================
Slot                                              Outcome
================================================  ====================================
valid, tag equals s, port s enabled               processed
valid, tag differs from s                         idle, tag error event for slot s
valid, tag equals s, port s disabled              idle
not valid                                         idle
================================================  ====================================

A processed sample extends port ``s``'s survivors. An idle slot holds them, and both
write one history row. A tag error event sets STATUS.TAG_ERR[s].

A port takes the start state at its first processed sample after the schedule
starts, after it is enabled (CTRL.PORT_EN[s] from 0 to 1) and after a write of 1 to
RESTART[s]. The value of a CTRL or RESTART write reaches the clk domain at the clk
edge ``k`` at which the core's copy takes it, which comes before the write
completes. Let ``L`` be the pclk edge that launches the write's handshake, which is
the edge that captures its access phase unless a reset holds it back (section 7.2).
Edge ``k`` is the third clk edge after ``L``, or the fourth where the request's
synchronizer resolves a cycle late.

The value applies to the slots captured at edge ``k`` and later, and the next table
gives the outcome for port ``s``. Since the slot of ``s`` comes round every eight
edges, its first slot at or after ``k`` is captured at ``k`` to ``k+7``, and the
outcome is the same at every one of these eight phases.

=====================================================  ==================================
Write reaching the copy at edge ``k``                  Port ``s``
=====================================================  ==================================
CTRL that enables ``s``                                slots before ``k`` idle, the first
                                                       processed sample at ``k`` or later
                                                       extended from the start state
CTRL that disables ``s``                               slots from ``k`` on idle, the
                                                       survivors held
RESTART of 1 to an enabled ``s``                       samples before ``k`` processed as
                                                       before, the first processed sample
                                                       at ``k`` or later extended from the
                                                       start state
RESTART of 1 to a disabled ``s``                       no sample processed, the start state
                                                       at the first processed sample after
                                                       the port is enabled
=====================================================  ==================================

No sample of a port that is enabled or restarted is processed from the survivors
held before the write. Enables and restarts that reach the copy between two
processed samples of a port give it one start state, at the later sample. The
port's slots may stay valid while the write is under way.

The final decisions of the samples that a port processed before a restart, or
before it was disabled, are traced from the port's best survivor at its last
processed sample, as the detector specification gives in section 2.8.

4 Coefficient port
==================

An update with ``coef_valid`` high and ``coef_tap`` 1 to 3 writes tap ``coef_tap``
of port ``coef_port`` for all four pairs. An update with ``coef_tap`` 0 is ignored.
The three taps of a port are read together, once for each slot of the port, whether
the slot is valid or not.

A sample captured at edge ``t`` uses every update captured at edge ``t-1`` or
earlier. An update captured at the same edge as the port's sample, or later, applies
from the port's next sample. An update captured while the port's slots are idle is
used by its next processed sample. Of two updates to one tap, the later one holds.

The coefficient file resets to zero on the core reset, and no coefficient survives
it.

5 Decision outputs
==================

The tentative decision of a processed sample captured at edge ``t`` is driven on
``tdec_*`` from edge ``t+10``, with ``tdec_valid`` high for one cycle. Slots without
a processed sample drive ``tdec_valid`` low.

The final decision of the slot captured at edge ``t >= S`` is driven on ``dec_*``
from edge ``t+896``, for one cycle. ``dec_valid`` is high when the decision is valid,
which is the case for a processed sample, and low for an idle slot. Since each slot
gives one output cycle, ``dec_port`` follows the slot order while ``dec_valid`` is
high. Before ``S + 896`` the outputs stay invalid.

6 Registers
===========

The APB3 slave decodes ``paddr[11:2]``. Reads and writes complete without wait
states, except writes to CTRL and RESTART, which hold ``pready`` low until the clk
domain has taken the value (at most 12 pclk cycles while clk runs). An address
outside the map reads zero and completes with ``pslverr`` high, and so does a write
to ID. A read returns the register as it stood before the pclk edge that captures
its setup phase, also where an APB reset holds it until ``f+4`` (section 7.2).

The next table gives the register map.

=======  =======  ======  ===========  ===================================================
Offset   Name     Access  Reset        Fields
=======  =======  ======  ===========  ===================================================
0x000    ID       RO      0xDF5E0805   [31:16] 0xDF5E, [15:8] M, [7:0] revision 5
0x004    CTRL     RW      0x00000000   [7:0] PORT_EN, one bit per port
0x008    RESTART  WO      0x00000000   [7:0] write 1 to restart a port and clear its TAG_ERR,
                                       reads zero
0x00C    STATUS   RW1C    0x00000000   [7:0] TAG_ERR, sticky tag error of each slot
=======  =======  ======  ===========  ===================================================

``pslverr`` is low except in the cycle that completes a transfer. Unused bits read
zero and ignore writes. A tag error event reaches STATUS within 12 pclk cycles
after the clk edge that captures its slot. When an event and a write of 1 meet on one STATUS bit in the same pclk
cycle, the bit stays set.

A write to RESTART also clears STATUS.TAG_ERR[s] for every bit ``s`` that it writes
as 1, so that one write restarts a port and drops its stale tag error. Bits written
0 clear nothing. Let ``P`` be the pclk edge that captures the write's setup phase.
The clear is taken at ``P``, ahead of the wait states, and not at the completing
edge as for a STATUS write. The restart reaches the clk domain after ``P``, so the
outcome for an event of port ``s`` therefore follows from the edge
that captured its slot.

==============================================  =====================================
Slot of the event captured                      STATUS.TAG_ERR[s] after the write
==============================================  =====================================
more than 12 pclk cycles before ``P``           cleared
up to 12 pclk cycles before ``P``                set or cleared, the order is free
at ``P`` or later                               set
==============================================  =====================================

An event that reaches STATUS at ``P`` itself meets the clear, and the bit stays set.
Software that needs STATUS to hold only events from after the restart keeps the
port's slots idle for at least 12 pclk cycles before it sets up the RESTART write.

The next table gives the revisions of the register interface.

========  =======  ==============================================================
Revision  Release  Change
========  =======  ==============================================================
2         1.1      first release of this register map
3         1.2      a RESTART write of 1 also clears that port's STATUS.TAG_ERR
4         1.4      CTRL.PORT_EN resets to 0, so every port is disabled after the
                   APB reset until software enables it
5         1.6      a port enabled or restarted at the clk edge of its own sample
                   takes the start state at that sample, and a CTRL or RESTART
                   write held across an APB reset takes effect once
========  =======  ==============================================================

Every port is disabled after power-up. Software enables a port by a write to CTRL
once the equalizer of that port has converged, so that the PCS never receives
decisions of a port whose samples are not yet equalized.

7 Resets
========

7.1 Core reset
--------------

Let ``d`` be the first clk edge after ``rst_n`` falls. The core takes its reset
values at edge ``d+2`` and holds them until the synchronized release: the core
pipeline, the coefficient file, the slot counter, the history schedule and the
outputs are held in reset, and samples and coefficient updates are ignored. Outputs
driven from edges ``d`` and ``d+1`` are those of normal operation, and every output is
driven invalid from edge ``d+2``. The configuration and the status registers stay as
they are. Let ``e`` be the first clk edge at which ``rst_n`` is high. The first edge
at which ``smp_*`` and ``coef_*`` are accepted is ``e+4``.
Alignment then starts again as section 3.1 gives, every port takes the start state,
and the outputs stay invalid until ``S + 896``. A tag error event that has not reached the pclk
domain when ``rst_n`` falls can be lost.

Alignment and the schedule do not depend on CTRL, so after power-up they run with
every port disabled. A port enabled while ``rst_n`` is low, or before ``S``, takes
the start state at its first processed sample.

The APB slave and the core's copy of the configuration run through the core reset.
A write to CTRL or RESTART while ``rst_n`` is low completes with its usual wait
states, and a RESTART write clears the TAG_ERR bits that it writes as 1. A RESTART
write that completes while ``rst_n`` is low has no further effect, because every
port takes the start state after the core reset. One that completes after ``rst_n``
rises restarts the port again, at its next processed sample after the restart
reaches the clk domain.

7.2 APB reset
-------------

Let ``g`` be the first pclk edge after ``presetn`` falls. ``pready`` is driven low
from edge ``g+1``, and the APB registers take their reset values at edge ``g+2``.
Let ``c`` be the second clk edge after the first clk edge that follows the fall. The
core's copy of the configuration takes its reset value at edge ``c``, so every port
is disabled from there on. Both copies hold their reset values, and ``pready`` stays
low, until the synchronized release.

Traffic continues through the APB reset. A sample captured before edge ``c`` is
processed if its port was enabled, and its tentative and final decisions are driven
at ``t+10`` and ``t+896`` as in normal operation. Every slot captured at edge ``c``
or later is idle, so ``dec_valid`` and ``tdec_valid`` stay low for it. The
survivors of each port stay as they were at its last processed sample, and a port
that software enables again takes the start state at its first processed sample
after the write reaches the clk domain. A tag error event raised while ``presetn``
is low is held and sets its STATUS bit after the release.

Let ``f`` be the first pclk edge at which ``presetn`` is
high. The first edge at which a transfer completes is ``f+4``. A transfer whose
setup phase is at edge ``f+3`` completes at ``f+4`` without a wait state, and one
whose setup phase is earlier completes at ``f+4`` after wait states. A write to CTRL
or RESTART that is set up before ``f+4`` completes after further wait states, once
the clk domain has taken its value, and its value then applies as for any other
write. The first write to CTRL after the APB reset, set up at ``f`` to ``f+3``,
launches its handshake at ``f+4``, and the core's copy takes the value two to three
clk cycles later, well before the write completes at ``f+8``. Its ports are enabled
from that clk edge.

A CTRL or RESTART write whose access phase the master holds while ``presetn`` falls
and rises takes effect exactly once. Its handshake is launched at edge ``L`` unless
its access phase is captured after edge ``g+1``, and the next table gives the
outcome from the order of that handshake's edge ``k`` and edge ``c``.

===============================================  ======================================
Held write                                       Outcome
===============================================  ======================================
edge ``k`` before edge ``c``                     The copy takes the value at ``k``, and
                                                 the APB reset then takes CTRL and the
                                                 copy to their reset values, as for a
                                                 write completed before it. The write
                                                 completes at ``f+4`` without a new
                                                 handshake, and CTRL and the copy keep
                                                 their reset values.
edge ``c`` at or before ``k``, or an access      The copy's reset drops the value. A new
phase captured after ``g+1``                     handshake is launched at ``f+4``, the
                                                 copy takes the value at its edge ``k``,
                                                 two to three clk cycles later, and the
                                                 write completes at ``f+8``. A CTRL write
                                                 takes its value into CTRL at that edge.
===============================================  ======================================

A RESTART write thus restarts its port once, either from edge ``k`` before the APB
reset or from edge ``k`` after it, and a port that is disabled there takes the start
state once it is enabled again. Where ``k`` is the clk edge before ``c`` and the
request's synchronizer resolves a cycle late, ``k`` becomes ``c`` and the second row
applies.

STATUS is held at zero up to and including edge ``f+3``, so a RESTART write whose
setup phase is captured at edge ``f+3`` or earlier clears nothing. The events held
during the APB reset cross in two handshakes. Each held event sets its bit at
``f+4`` or at ``f+10``, and which of the two is free. A RESTART write set up at the
edge at which a handshake sets its bits meets it, and those bits stay set. A RESTART
write set up at ``f+5`` to ``f+10`` clears the bits set at ``f+4`` only, and one set
up at ``f+11`` or later clears both. An event raised shortly before ``presetn``
falls can be lost, or can set its bit at ``f+4`` or ``f+10``, and the order is free.
These edges hold at the clock periods of section 1.

7.3 Reset pulse width
---------------------

Each reset is held low for at least three pclk periods (30 ns). A shorter pulse can
lose a tag error event raised after the core reset ends, or let the core's copy of
the configuration take a value that is being written back after the APB reset.

7.4 Stopped clocks
------------------

Either clock may stop in mode func. A reset asserted while its clock is stopped
takes effect at that clock's first edges once it runs again, so ``d`` equals ``e``
in section 7.1, and edge ``c`` of section 7.2 follows the first clk edge after clk
runs again. Where clk is stopped through an APB reset, a CTRL or RESTART write
launched from ``f+4`` on can reach its edge ``k`` while the core's copy is still
held, and it then takes effect at the copy's first clk edge after that reset.

Bounds given in pclk cycles from a clk edge count only the pclk cycles in which clk
runs. These are the 12 cycles of a tag error event, the wait states of a CTRL or
RESTART write and the rows of the RESTART clear table in section 6. While pclk is
stopped, bounds in pclk cycles count pclk edges.

8 Requests that meet
====================

The next table gives the outcome wherever two requests meet on one address or
resource.

===============================================================  ==============================================
Requests                                                         Outcome
===============================================================  ==============================================
coefficient update and the same port's sample at one edge        the sample uses the old value
coefficient update during the port's idle slots                  the next processed sample uses it
two updates to one tap                                           the later one holds
tag error event and a STATUS write of 1, one pclk cycle          the bit stays set
tag error event and a RESTART write of 1 to its bit, at the       the bit stays set
edge ``P`` that captures the write's setup phase
event from a slot captured at ``P`` or later                     the bit is set
event from a slot captured up to 12 pclk cycles before ``P``     set or cleared, the order is free
RESTART write that completes while ``rst_n`` is low              clears, the restart itself has no effect
RESTART write set up while ``rst_n`` is low that completes       clears, and the port restarts again after
after it rises                                                   the core reset (section 7.1)
RESTART write set up while ``presetn`` is low                    clears nothing, the restart applies after the
                                                                 release (section 7.2)
RESTART write of 1 to a disabled port                            clears the bit, the port takes the start state
                                                                 when it is enabled again
first transfer after the core reset                              no wait state beyond those of its register
first RESTART write after the APB reset, set up at ``f+3``       completes after the handshake, clears nothing
RESTART write set up at ``f+4`` or ``f+10``                      meets a handshake of held events, whose bits
                                                                 stay set (section 7.2)
CTRL or RESTART write and the port's sample                      applies to the port's samples captured at edge
                                                                 ``k``, at which the copy takes the value, and later
CTRL write enabling a port, and the port's sample captured at    processed from the start state, as at ``k+1`` to
edge ``k``                                                       ``k+7`` (section 3.2)
RESTART write, and the port's sample captured at edge ``k``      processed from the start state, as at ``k+1`` to
                                                                 ``k+7`` (section 3.2)
CTRL or RESTART write held across an APB reset                   takes effect once: at ``k`` before ``c``, and
                                                                 completes at ``f+4``, or through a handshake
                                                                 launched at ``f+4``, and completes at ``f+8``
                                                                 (section 7.2)
first valid sample at edge ``e+4`` after the core reset          taken by the search step
APB transfer completing at ``f+4`` after the APB reset           completes normally
APB reset and a port's sample                                    processed if captured before edge ``c``, idle
                                                                 from ``c`` on (section 7.2)
first CTRL write after the APB reset, set up at edge ``f`` to    its ports are enabled two to three clk cycles
``f+3``                                                          after ``f+4``, and it completes at ``f+8``
core reset alone with ports enabled                              the ports stay enabled and take the start
                                                                 state after the schedule restarts
history write and traceback reads                                different banks, no conflict
reorder write and read                                           different macros, no conflict
===============================================================  ==============================================

9 Scan
======

Nine chains are stitched after placement: chains 0 to 7 over the clk flops and chain
8 over the pclk flops, from ``scan_in[i]`` to ``scan_out[i]``. ``scan_en`` high
shifts every chain and opens every clock gate, the ten SRAM gates included. The
first two stages of each reset synchronizer are on no chain. The two plain flops
after them are on the chains, so a capture cycle takes the internal resets from the
shifted data. In the RTL ``scan_out`` is tied low.
