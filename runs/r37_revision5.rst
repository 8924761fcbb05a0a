===========================================================
Run r37: register revision 5, the start state at edge ``k``
===========================================================

Cause
=====

Release 1.5 kept two faults of register revision 4 as errata (DR-43, DR-45). A
port enabled or restarted at the clk edge ``k`` that captures one of its own
samples processed that sample from the survivors held before the write, and took
the start state at its next sample. Software had to keep the port's slots idle
while the write was under way. A CTRL or RESTART write whose access phase was held
across an APB reset kept its ready state, completed at ``f+4`` and launched a
second handshake, so its value could reach the clk domain twice.

Change
======

The interface specification moved to revision 5 first (commits ``99c109f`` and
``cbac7d0``, sections 3.2, 6, 7.2 and 8), and the design review read it with the
planned RTL before the RTL changed (DR-50, merged at ``c67f362``). The RTL followed
at ``8654a55``.

==================  ===============================================================
Unit                Change
==================  ===============================================================
``dfse_ingress``    The port's sample at edge ``k`` takes the start flag when an
                    enable or a restart arrives with it, and a processed sample
                    clears the flag in the same cycle, so the flag is consumed once.
``dfse_cdc``        The configuration acknowledge rises only where the copy takes a
                    value, and falls with the request rather than with the copy's
                    reset, so that the pclk side sees every value taken before an
                    APB reset.
``dfse_apb_regs``   A configuration write that the clk domain took before an APB
                    reset is dropped by the reset: it completes at ``f+4`` with no
                    second handshake and no write to CTRL. ID reads 0xDF5E0805.
==================  ===============================================================

The change adds no register. Synthesis gives 42,053 cells with 7,398 registers,
against release 1.5's 42,257 cells with 7,398 registers in the same flow (the
sign-off size check counts 42,043 and 42,247).

Model and testbench
===================

The reference model marks a port's start state at the edge ``k`` itself, so its
first processed sample from ``k`` on extends the start state, and requests that
meet before that sample give one start state (``37ab6ee``). The model's own test
checks an enable and a restart at each of the eight phases of ``k`` against the
port's slot, a restart of a disabled port followed by its enable, and an enable
followed by a restart before the port's next sample, at M = 6, 8 and 12 (MODEL
PASS, 798,396 checks, ``7bd107f``). A model that keeps the held survivors at ``k``
and one that starts at every sample both fail it.

The testbench's diff against release 1.5 (``3d84435``) holds the changed outcomes
and the new cases alone. The next table gives them. Every other run gives the same
cycle, processed, tentative and final counts as release 1.5.

=============  ====================================================================
Run            Change
=============  ====================================================================
every run      ID 0xDF5E0805
``enable``     the sample at ``k`` of the existing writes at the port's own sample
               extends the start state; 18 new cases: CTRL enable and RESTART at
               each of the eight phases of ``k``, every slot valid, and the two
               cases of one start state
``apb``        the first CTRL write after an APB reset extends the start state at
               ``k``; 4 new cases: CTRL 0xFF set up at ``f`` to ``f+3`` with every
               slot valid, so the eight ports' first samples fall at the eight
               phases
``tags``       the CTRL write of the held-event cases meets a sample at ``k``
``resets``     the four held writes of release 1.5 (falls 2, 7, 12 and 17 ns after
               the access edge) now complete at ``f+4`` with CTRL reading zero; 11
               new cases: CTRL and RESTART held across 30 and 40 ns pulses falling
               25, 12 and 1 ns before the access edge and 0.2, 1, 25 and 35 ns after
               it, each checking the completing edge, CTRL and STATUS, and the
               decisions of the port concerned
=============  ====================================================================

At each start state that a new case takes, copies of the model run on from the held
survivors and from a second start state, and the case fails unless both copies give
other tentative decisions than the model. So each case is shown able to see a
design that traces from held survivors or starts twice. All 58 such checks passed.

Results
=======

The twelve runs pass on the revision 5 RTL in 13.6 s of simulation and fail on
release 1.5's RTL, each first on the ID. The next table gives the first other
mismatch on release 1.5.

=========  ===========================================================================
Run        First mismatch beyond the ID on release 1.5
=========  ===========================================================================
resets     RESTART 20 held across a presetn pulse completes at ``f+8``, expected ``f+4``
enable     tdec at edge 3404, port 4 (RESTART at its own sample, start state one
           sample late)
apb        tdec at edge 3596, port 0 (first CTRL write after an APB reset)
tags       tdec at edge 8906, port 2 (held-event CTRL write meets port 2's sample)
others     none
=========  ===========================================================================

Each of the 37 new or changed cases was also run alone (``+only=N``). All pass on
the revision 5 RTL. On release 1.5 each fails on the ID, and 18 of them fail beyond
it as well: the enable and RESTART at phase 0, the four first CTRL writes after an
APB reset, and the held writes of the changed outcomes. The other 19 give on
release 1.5 the outcome that revision 5 also gives, so they fail there only on the
ID: the enable and RESTART at phases 1 to 7 (revision 4 already started there), the
two cases of one start state, and the RESTART writes held where the value does not
reach the copy before ``c``.

Mutants of the changed lines
============================

Seventeen one-term mutants of the changed lines, built into one scratch copy and
selected at run time, were run on runs ``enable``, ``apb`` and ``resets``. Sixteen
are caught. The acknowledge and the CTRL write of release 1.5 (mutants 15 and 11)
are caught only by the held writes of run ``resets``. The survivor is
``ready <= ready || (1'b1 && cfg_done)`` in the register slave. A setup phase
loads ``ready`` high for every transfer that is not a CTRL or RESTART write, and
the reset clears ``config_write`` only with ``ready`` high, so an access with
``ready`` and ``config_write`` both low does not occur. The mutant changes no
output, and no test was added for it.

Checks on the revision 5 RTL
============================

===================================  ======================================================
Check                                Result
===================================  ======================================================
four-state reset (``check-reset``)   PASS on the RTL and the synthesized netlist, 1,290
                                     tentative and 202 final decisions, 7 reads
bank enables                         all ten gates against the schedule in all 12 runs,
                                     access counts equal to release 1.5's in the review's
                                     copy; with the revision 5 bench 12 of 12 (run r38)
scan shift (``check-scan``)          PASS, chains of 914, 915, 914, 915, 915, 914, 915, 915
                                     and 75 flops on the placed netlist
constant flops                       PASS, 3 flops with a constant input, all reset
                                     synchronizer first stages
===================================  ======================================================

What failed or was not checked
==============================

- Where ``k`` is the edge before ``c``, a request synchronizer that resolves a cycle
  late gives the second row of the held-write table. The simulation resolves in time
  at every edge, so the bench expects the first row there. At ``k`` equal to ``c``
  the bench of this run accepted either row, and the sign-off draw of run r38 left
  the acknowledge with its reset term stuck at 1 as a survivor, which completes such
  a write at ``f+4`` with its value lost. The bench then expected the second row
  alone at ``k`` equal to ``c``, as section 7.2 gives it (commit ``73f6487``). All
  twelve runs pass on the RTL in 14.6 s, and that mutant fails run ``resets``
  (``RESTART 80 held ... completes at f+4, expected at f+8``).
- A read set up while ``presetn`` is low returns the data taken at its setup edge,
  which can be a value from before CTRL took its reset value. The interface
  specification does not state it, and revision 5 does not change it (open items,
  section 2.5).
- The mutants of the changed lines were run on three of the twelve runs, and the
  survivor on all twelve. They are outside the sign-off draw, which ran as usual
  (run r38).
- The review's scratch testbench asserted the bank enable check's reset closure and
  gated clock where it moved ``rst_n`` and ``scan_en`` at arbitrary times against
  clk, on release 1.5 and revision 5 alike. That was not taken further.
