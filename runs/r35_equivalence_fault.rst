==============================================================
Run r35: the equivalence check's damaged copy on release 1.5
==============================================================

Cause
=====

The test command at commit ``85c1f2b`` passed 28 of its 29 steps. The step
``equiv-fault`` (``make check-equivalence``) failed after 209 s. On release 1.5's
placed netlist, the check's damaged copy (``tests/cases/equivalence_swapped_gate.sed``,
the netlist's first AND2 turned into an OR2) hits ``_44860_``, the gate whose output
gives ``pready`` through an inverter and an output buffer, and ``pslverr`` through
a NOR2. The equivalence job, which judges the candidate from any power-up, ended
undecided (exit 2): it found no relation between the registers and gave no trace
to a port, and it named the resets as what it lacked. The tool notes give its
lines.

An undecided answer is no pass, so the check failed, as it must. The check
had passed on release 1.4's sources. This run rebuilt release 1.4's netlist at
``32cde20`` (``make synth place``, four threads) and ran ``make check-equivalence``
on it. There the first AND2 is ``_44537_``, on the path of ``pslverr``, and the
same job found the difference (exit 1, at ``pslverr``).

Trials
======

Each trial ran the job on the copies in the test command's build folder, at four
threads, with a budget of 3,600 s. The tool notes name the settings of the job from reset.

=====  ==============  ==============================================  ======================================
Trial  Netlist         Added to the job                                Answer
=====  ==============  ==============================================  ======================================
1      damaged         nothing (the test command's step)               exit 2, no trace, 209 s
2      damaged         both resets low, held for eight ticks           exit 2, budget used up at 2,791 s; no
                                                                       clock tick was counted in the reset
3      placed          as trial 2                                      exit 0
4      damaged         as trial 2, counted in ticks of two clocks      exit 4, refused: that setting takes a
                                                                       reset of one tick
5      damaged         as trial 2, counted in rounds of each clock     exit 1, difference at ``tdec_data[0]``
6      placed          as trial 5                                      exit 0
=====  ==============  ==============================================  ======================================

Trial 5 starts both designs after eight rounds of both clocks with both resets
low. Each reset synchronizer has four stages, so eight rounds flush them with a
margin. The difference found is at ``tdec_data[0]``.

Change
======

The equivalence script takes ``--from-reset``, which adds the settings of trial 5
(commit ``04228f7``). ``make equivalence`` runs both jobs, the one from any power-up
and the one from reset, and both must pass. ``make check-equivalence`` runs the
job from reset on the damaged copy and passes only on exit 1. The damaged copy
stays as it was.

Before and after
================

On the placed netlist of the test command's build at ``85c1f2b``, with the change
applied:

==============================================  ====================  ====================
Step                                            Before                After
==============================================  ====================  ====================
``make equivalence``, job from any power-up     exit 0                exit 0
``make equivalence``, job from reset            not run               exit 0
``make check-equivalence`` (damaged copy)       exit 2, failed        exit 1, passed
==============================================  ====================  ====================

What failed or was not checked
==============================

- The job from any power-up is not shown to find a fault in release 1.5's netlist.
  On the damaged copy it ended undecided in trial 1, and trial 2, with the reset
  named, was undecided too. The open items list this (section 4.7).
- The job from reset does not compare the eight rounds, so a netlist that needs a
  longer reset passes it. The job from any power-up is the one that would catch
  such a netlist.
- The sign-off command's own equiv check was not run here. It passed in runs r30
  and r34.
