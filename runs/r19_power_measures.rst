=============================================
Run r19: power measures at the routed layout
=============================================

Run r19 tried the measures of the power plan (specification, section 8.2) one after
the other on the full layout, each in a scratch clone of the sources of commit
``cfaef55`` with the change applied (the commits up to ``7ef45bf`` change no other
input of the layout), built to GDS at four threads and judged by the sign-off command's
power check, with its slack and clocks checks where the change could move them::

    make gds NUM_CORES=4
    signoff run signoff/dfse.toml --only power,slack,electrical,clocks -j 4 --out OUT
    make power-breakdown POWER_RUN=OUT

The history bank clock gates had been reviewed before the RTL changed (DR-39 to
DR-42). Each trial was read in the power breakdown and in the flow's slack and
clock reports before the next.

Trials
======

The first trial added the clock gates with the clock-tree scripts changed to leave
gated macro clocks on their gates (DR-39). The tree builder put a buffer behind
each gate and tapped the gate early, so the macros' clock pins came 1 to 19 ps after
the registers' mean arrival at SS, against -2 to +21 ps before, and the own clock
tree check read 25.0 ps of skew. The history macros fell from 22.59 to 14.73 mW. On
the 3,271-cycle workload the pairs idle for 36.5% of the cycles, because nothing is
read before the third period (DR-41), so the saving is 7.9 mW, against 5.4 mW in
steady state.

The second and fourth trials moved each macro's clock driver up the tree by two and
by one buffer (``SRAM_CLOCK_LEAD``), so that the macros lead the registers that feed
them. Two buffers put the macro clocks 27 to 51 ps ahead at SS and cut the hold
buffers from 2,559 to 1,932 (0.81 against 1.19 mW), but the clock tree check failed
with 73.5 ps of skew against its bound of 60 ps::

    clk: skew 73.5 ps over 60 ps, from u_reorder.u_buf1.u_mem/clk to u_select.s4_kept[178]$_DFF_P_/CLK

One buffer kept the skew at 40.3 ps but saved only 114 hold buffers and no power,
so no lead is taken.

The third trial added power recovery after the repair on the global routes, on top
of the second. The flow's own recovery step stopped at once::

    [ERROR STA-0103] there are several scenes: name one with -scene.

because it reports power without naming a corner, so the flow's own hook runs
``repair_timing -recover_power 100`` with 15 ps of setup in hand. It resized 2,803
cells (1,149 down, 1,309 to another threshold) and saved 0.12 mW for 1.6 ps of
setup at SS, so it is kept.

Before and after
================

The next table gives each trial's figures at the routed layout, against release 1.2
(run r18). Slack is sign-off's at SS for setup and at FF for hold, and power is at
TT on the workload, an estimate. An empty cell was not measured.

=========================  =======  =======  ========  ========  ========
Figure                     r18      Gates    Lead 2    Lead 2,   Lead 1
                                                       recovery
=========================  =======  =======  ========  ========  ========
Power (mW)                 72.37    64.14    63.99     63.88     64.16
History macros (mW)        22.59    14.73    14.73     14.73     14.73
Hold buffers               2,523    2,559    1,932     1,932     2,445
Hold buffers (mW)          1.15     1.19     0.81      0.81      1.12
Clock-tree buffers (mW)    2.97     2.88     2.90      2.90      2.90
Setup slack at SS (ps)     +51.4             +34.4     +32.8     +27.3
Hold slack at FF (ps)      +8.6              +7.7      +8.0      +7.6
clk skew at SS (ps)        23.3     25.0     73.5      73.5      40.3
Standard cells, routed     47,088   46,328   45,782    45,782    46,126
SLVT share                 17.9%    6.3%     10.1%     10.1%     5.0%
=========================  =======  =======  ========  ========  ========

The SLVT share moved between 5% and 18% from run to run with little change in slack,
because the repair after the tree trades threshold against size differently each
time. Leakage at TT is about 1.4 mW in every trial, so the share matters little to
power at TT.

Margins
=======

The sign-off uncertainties, derates, corners, period and port budgets did not
change. The next table gives the flow's own margins.

==============================  ==========  ==========  ====================================
Margin                          Release     Release     Reason
                                1.2         1.3
==============================  ==========  ==========  ====================================
Hold margin of repair           10 ps       10 ps       unchanged
SRAM clock pins, hold           18 ps       18 ps       unchanged, typical-only SRAM views
uncertainty in repair
Scan inputs, earlier arrival    25 ps       25 ps       unchanged
in repair
Setup margin of repair          0 ps        0 ps        unchanged
Setup kept by power recovery                15 ps       new: sign-off has read 8 to 34 ps
                                                        more than the global routes
==============================  ==========  ==========  ====================================

Not tried
=========

- A clock tree with fewer and smaller buffers. The tree buffers draw 2.9 mW, and most
  of that is the switching of the leaf nets, which carry the registers' clock pins
  and their wire. Fewer leaves would not shorten that wire, and the tree already
  holds 25 ps of skew.
- Clock gates on the register groups that load less than every cycle, which draw
  0.2 mW together (run r18).

What was not checked
====================

- The trials ran in scratch clones, not at commits of their own. The kept measures
  were committed afterwards and judged again by the record run r20.
- Hold and skew of the first trial were read from the flow's final report and the
  own clock tree check, not from sign-off.
