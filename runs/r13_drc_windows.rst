==========================================
Run r13: drc over the die's windows (1.1)
==========================================

Run r13 is a series of ``drc`` runs of the sign-off command on the routed layout of
release 1.1 (commit ``2e51f0e``, run r12), each with its own seed and output folder::

    signoff run signoff/dfse.toml --only drc --seed N -j 2 --out OUT

Cause
=====

The die is cut into 20 by 13 windows of about 9.95 x 9.68 um, 260 in all, and each
drc run draws 52 of them. Release 1.0's seven draws covered 138 windows, which
were counted as met. This run draws until every window has been drawn, or records
those that 40 draws never reach.

Draws
=====

Seeds 1 to 40 were drawn on this layout. The command writes the clip of each drawn
window before its deck starts, so the draw of each seed was read from those clips
(``scripts/drc_windows.py``, which places each clip in its window by the votes of
its shapes), and the deck was then run to the end on the seeds that together cover
every window drawn. A seed's draw is the same on the same layout: seed 13's deck run drew the
same 52 windows as its first clips. It follows the layout, though: seed 2 drew 38
of the same windows on release 1.0's layout (run r09) and 14 others.

The next table gives the windows that each seed added to those of the seeds before
it, in the order drawn.

=====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
Seed   New    Total  Seed   New    Total  Seed   New    Total  Seed   New    Total
=====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
1      52     52     11     3      156    21     0      176    31     2      187
2      29     81     12     4      160    22     4      180    32     1      188
3      23     104    13     3      163    23     1      181    33     0      188
4      10     114    14     2      165    24     1      182    34     1      189
5      11     125    15     4      169    25     0      182    35     4      193
6      6      131    16     1      170    26     1      183    36     0      193
7      8      139    17     0      170    27     1      184    37     2      195
8      4      143    18     3      173    28     0      184    38     0      195
9      4      147    19     1      174    29     0      184    39     1      196
10     6      153    20     2      176    30     1      185    40     1      197
=====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====

After 40 draws the command had drawn 197 of the 260 windows, and the last 20 seeds
added 21. The deck ran to the end on the 26 seeds 1, 3, 6, 7, 9, 11 to 15, 18, 19, 21
to 24, 26, 27, 29, 31, 32, 34, 35, 37, 39 and 40, which cover all 197.

Each of the 26 deck runs passed: 0 markers outside the stock rules, and 43,528 to
48,664 markers in the 13 to 15 rules that stock blocks break too, which the command
does not judge. Each took 19 to 24 minutes on two threads, five to seven side by
side. ``scripts/drc_windows.py`` on the 26 output folders places every clip in a
window of its own and gives 197 windows drawn at least once, as the draws above.
The first lines of seed 1's report were::

    PASS  drc          3 of 3 items passed, 1252 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_256x32, fakeram_256x64
            note: the deck ran on 52 of the die's 260 windows; --seed draws others
            note: 45850 markers lie in 13 rules that stock blocks break too, and are not judged

No marker outside the stock rules was found, so nothing was fixed.

Windows never drawn
===================

63 windows were never drawn in 40 draws. The next map, from
``scripts/drc_windows.py`` on the 26 deck runs, shows the drawn windows as ``#``
and the others as ``.``, north at the top and west at the left, with column 0 at
x = 0 and row 0 at y = 0::

    row 12 .#...#..#.#..####.#.
    row 11 #.######.##...##..#.
    row 10 .########.#.#.##.##.
    row  9 ############.####.#.
    row  8 ###################.
    row  7 ###################.
    row  6 ###################.
    row  5 ###################.
    row  4 ###########.#######.
    row  3 .#######.####.###...
    row  2 .#######..###.##.#..
    row  1 ..######.##...##.#..
    row  0 #..####..##.#####.#.

As (column, row), the windows never drawn are (0,1), (0,2), (0,3), (0,10), (0,12),
(1,0), (1,1), (1,11), (2,0), (2,12), (3,12), (4,12), (6,12), (7,0), (7,12), (8,0),
(8,1), (8,2), (8,3), (8,11), (9,2), (9,10), (9,12), (11,0), (11,1), (11,4), (11,10),
(11,11), (11,12), (12,1), (12,9), (12,11), (12,12), (13,1), (13,2), (13,3), (13,10),
(13,11), (16,1), (16,2), (16,10), (16,11), (17,0), (17,3), (17,9), (17,11), (17,12),
(18,1), (18,2), (18,3), (19,0), (19,1), (19,2), (19,3), (19,4), (19,5), (19,6),
(19,7), (19,8), (19,9), (19,10), (19,11), (19,12).

They fall into three groups. The next table gives them with what they hold, from
the routed DEF.

==================  =======  ===============================================================
Group               Windows  Content
==================  =======  ===============================================================
Macro interiors     35       at least half covered by an SRAM macro, which is a black box
                             with no layout; 0 to 37 logic cells beside the macro
East column         13       column 19 (x = 189.0 to 199.0 um): the east core edge, fill
                             and taps, and 18 and 32 logic cells in rows 5 and 6 (the
                             decision outputs and their port buffers)
Edge windows        15       along the west, south and north edges, where the core holds
                             fill and taps and 0 to 20 logic cells
==================  =======  ===============================================================

The command does not say how it draws. Over the 40 draws a window was drawn the
more often the more logic cells it holds: windows drawn 12 times or more hold 406
logic cells on average, windows drawn once 4, and the windows never drawn 3. The
windows never drawn are thus those with least logic, and the draw looks weighted by
content. This is read from the counts and is not confirmed by the command's
documentation.

What was not checked
====================

- The 63 windows above had no deck run. They hold fill, taps, black-box macros
  and at most 37 logic cells each; the router's own check found no violation in
  them (run r12).
- The seeds beyond 40 were not drawn.
