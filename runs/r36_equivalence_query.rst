======================================================
Run r36: the equivalence check's damage found by query
======================================================

Cause
=====

The equivalence check's damaged copy turned the netlist's first AND2 into an OR2,
so its target moved whenever the netlist's order changed. On release 1.5 it was the
gate of ``pready``, and the job from any power-up left that copy undecided (run
r35, open items, section 4.7).

Change
======

``scripts/netlist_swap_gate.py`` finds the gate by query. It walks back from the
output port ``pslverr`` through its output buffer to the first cell that is not a
buffer, and swaps that cell for its dual of the same inputs and drive (AND and OR,
NAND and NOR). In the RTL ``pslverr`` is ``pready`` and ``transfer_error``, so the
damaged copy gives their OR, which differs as soon as a transfer to an unmapped
address is set up. The script refuses a port whose last gate is of another kind and
a dual that no Liberty file given holds. ``make check-equivalence`` now runs both
jobs, from any power-up and from reset, on the copy, and passes only where both
find the difference (commit ``a06ef0b``).

Results
=======

The next table gives each job on the damaged copies. The placed netlist of release
1.6 is that of the revision 5 sources at ``8654a55`` (the fix was laid out from the
same RTL before its commit). The job from reset was not run on release 1.5's copy.

===============================  ===========================  ======================  ======================
Placed netlist                   Gate swapped                 Job from any power-up   Job from reset
===============================  ===========================  ======================  ======================
release 1.5 (``a19f120a`` DEF)   ``_44861_`` NOR2x1 to NAND2  exit 1, at ``pslverr``  not run
release 1.6 (revision 5)         ``_44679_`` NOR2x1 to NAND2  exit 1, at ``pslverr``  exit 1, at ``pslverr``
===============================  ===========================  ======================  ======================

The script was seen to refuse ``pready``, ``tdec_valid``, ``dec_data[3]`` and
``prdata[0]``, whose last gate is an inverter (the scan flops give QN alone), each
with the gate's name and master.

What failed or was not checked
==============================

- The job from reset was stopped on release 1.5's copy, because the sources had
  moved to revision 5 while it waited, and a job against them would prove nothing.
- The damage is one gate of the pclk domain. It shows that each job reaches a port
  of that domain, not that every fault is found.
- The job from reset still does not compare the eight reset rounds (open items,
  section 4.7).
