=======================================================
Run r05: first rebuild after the third review's fixes
=======================================================

Findings DR-20 to DR-23 of the design review changed the function and the RTL after
the first sign-off: duplicate survivors are removed in stage 1, the row of a start
sample points every entry at survivor 0, and two plain flops follow each reset
synchronizer. The outline stayed frozen. The run rebuilt the block from synthesis at
commit ``418882d`` and asked whether the changed RTL still closes on that outline.
It was judged with the timing, logic, layout and deck checks of the sign-off
command, each run on its own, and the function checks followed on the same layout.

Synthesis and placement
=======================

The netlist grew by 1,110 cells to 42,513 (the 28 duplicate compares of stage 1,
the start flag and the six reset flops). At detailed placement stage 1 became the
worst stage, because its feedback filter now shares the survivors' decision
registers with the compares.

The next table gives the slack of each stage's worst path, from the flow's stage
report, against run r02.

=======  ==========  ==========  ============================================================
Stage    r02 (ps)    r05 (ps)    Worst path in r05
=======  ==========  ==========  ============================================================
1        +58.7       +32.3       ``u_path.path_h3[60]`` to ``u_extend.s1_error_b[143]``
2        +61.9       +68.9       ``u_extend.s1_error_b[92]`` to ``u_extend.s2_pattern_sum[148]``
3        +58.0       +57.5       ``u_extend.s2_pattern_sum[231]`` to ``u_select.s3_group[368]``
4        +72.8       +63.3       ``u_select.s3_group[64]`` to ``u_select.s4_group[42]``
5        +61.7       +54.0       ``u_select.s4_group[145]`` to ``u_select.s5_group[110]``
6        +66.6       +64.3       ``u_select.s5_group[49]`` to ``u_select.s6_group[49]``
7        +81.5       +60.9       ``u_select.s6_group[165]`` to ``u_select.s7_group[84]``
8        +77.6       +81.7       ``u_select.s7_group[66]`` to ``u_path.path_h1[71]``
=======  ==========  ==========  ============================================================

Routed layout
=============

The layout routed with no violation, and every check that ran passed. The worst
setup path at SS (+25.9 ps) lay in the select network, from ``s4_group`` to
``s5_group``. Hold at FF was the figure that decided the next run.

::

    hold/func/FF   0.000139 ns (at least 0),
                   u_reorder.macro_data[7]$_DFF_P_/QN to u_reorder.u_buf0.u_mem/wd_in[7]

The path carries one hold buffer and meets the SRAM's 50 ps hold time by 0.1 ps,
with the macro's clock 22 ps behind the launching flop on its own leaf buffer. The
repair after the tree had left it 10 ps of margin, which routing took. Because the
SRAM views are typical only, the SRAM data inputs are now repaired after the tree,
and at global route, against 18 ps of hold uncertainty instead of 8 (commit
``86ab4f1``). The sign-off constraints are unchanged. Run r06 is that layout.

Function checks
===============

On this layout the bench (ten runs), coverage, mutants, gatesim, power and IR drop
passed: 100% of lines and branches, 28 of 30 and 18 of 20 mutants caught, 72.3 mW
and 2.80% drop. Mutant 26, a bit of survivor 2's oldest decision inverted in the
duplicate compare, is new and survives (README, open items).

Not run
=======

The whole sign-off was not run on this layout, and so no verdict was given for it.
