==============================
Valparaiso-DFSE survivor count
==============================

1 First synthesis count
=======================

The first synthesis of the detector at M = 8 holds 41,363 standard cells and the
ten SRAM macros. It was run at SS with LVT and SLVT cells, with every register kept
and the core clock at 1.0 GHz. A second run on the final RTL gives 41,403 standard
cells. The next table gives the figures of the first count, of the first placement
and of the first routed layout.

=============================================================  ========================
Quantity                                                       M = 8
=============================================================  ========================
Standard cells, first synthesis                                41,363
Standard cells, synthesis of the final RTL                     41,403
Registers                                                      7,364
Standard-cell area                                             5,559 um2
Macro area, ten macros                                         6,192 um2
Placed cells (scan flops, scan enable tree, placement repair)  43,231
Standard cells of the first routed layout, final stage         45,472
Core at 50% utilization                                        194.9 x 121.5 um
Macro rows (bank channels 14 um, reorder channel 10 um)        117.2 um
Worst setup slack of a recursion stage, placed, SS             +58 to +82 ps
=============================================================  ========================

The placed count comes before the clock tree and before hold repair, and its slacks
are taken with ideal clocks. The routed count includes the clock tree buffers and
about 2,050 hold buffers, and leaves out tap, filler and decap cells.

The units were also synthesized alone at M = 8 with nearly the settings of the whole
design. The next table gives their counts. The last row is the top level together
with the difference between the whole synthesis and the sum of the units.

=========================================================  ========
Unit                                                       Cells
=========================================================  ========
Path extension                                             15,545
Survivor select (14 levels, 11-bit metric, 5-bit index)    12,817
Path state                                                 5,543
History, banks, traceback and reorder (memory side)        1,452
Coefficient file                                           2,857
Ingress                                                    517
Crossings                                                  198
APB registers                                              214
Reset synchronizers                                        6
Top level and remainder                                    2,214
Total                                                      41,363
=========================================================  ========

2 Sizing rule
=============

The architecture plan, section 1, sets M to 8 for the first synthesis, which it
estimates at 48,000 cells. After that count M is set within 6 to 12 to come nearest
48,000 cells. The requirements accept M from 6 to 12, with a third 256x64 macro in
each bank above 8, and give the size of the block as about 48,000 placed cells. Any
M other than 8 is an architecture change, and its select stages, gather, traceback
select across three macros and floorplan with three macros a bank are derived and
reviewed again before RTL freeze (design review, DR-3).

DR-3 found that a first count of 42,800 cells or less makes M = 9 the nearest. The
first count lies below that figure, so the rule is worked through below.

3 Count at M = 6 to 12
======================

3.1 Scaling of the units
------------------------

Each unit is scaled from its count at M = 8. The next table states how each one
grows with M.

===========================  ====================================================
Unit                         Growth with M
===========================  ====================================================
Path extension               In proportion to M, about 2,000 cells a survivor
                             (one feedback filter, slicer and sum set each).
Survivor select              With the number of elements of the network and the
                             key width of 11 + ceil(log2 4M) bits, plus the keys held
                             at its five register ranks (section 3.2).
Path state                   The stage registers in proportion to M, and the
                             gather with M squared, since M new survivors each
                             select from M parents.
Memory side                  With the history row of M x (12 + P) bits and the
                             macro count, about 6 cells a row bit.
Other units                  Fixed (coefficient file, ingress, crossings, APB
                             registers, resets and top level).
===========================  ====================================================

For the three recursion units the factor is the ratio of two syntheses of the units
at M and at 8. These syntheses use the library settings of the whole design, and
their select network is the sorted network of section 3.2, generated from its
comparator list. The next table gives their counts. At M = 9 and above the counts
leave out the registers of the ranks that the network would need beyond the five of
the ring.

====  ==========  ===========  ===========
M     Extension   Select       Path state
====  ==========  ===========  ===========
6     12,122      9,430        4,827
7     14,239      10,877       5,601
8     16,448      13,115       6,847
9     18,605      22,885       7,962
10    20,849      24,720       9,130
11    23,137      27,723       9,987
12    24,702      30,831       11,357
====  ==========  ===========  ===========

The memory side was synthesized at M = 8 (1,498 cells) and at M = 9 with three
macros a bank (1,642 cells). The difference gives the 6 cells a row bit.

3.2 Select networks
-------------------

For each M the sorted select is the bitonic arrangement with the fewest levels, and
then the fewest elements, of those built that keep the best M candidates in order
(section 6). Groups are padded to a power of two with lanes that hold the largest
key. Elements with a padded input or an unused output are then removed, and every
element is moved to its earliest level. A compare-exchange element puts the lesser
key on one output and the greater on the other, and a lesser-only element drops the
greater key. The register bits count the keys held after levels 1, 4, 7, 10 and 13,
which are the five register ranks that the ring gives the select. The next table
gives the networks. The row marked set is the set select of section 4.2, which also
has one compare for survivor 0.

=======  ==========  ====  ================  ======  ================  ============  =========
M        Candidates  Key   Groups            Levels  Compare-exchange  Lesser only   Register
                     bits                                                            bits
=======  ==========  ====  ================  ======  ================  ============  =========
6        24          16    4 x 6             14      93                18            1,376
7        28          16    4 x 7             14      107               21            1,536
8        32          16    4 x 8             14      132               24            1,664
9        36          17    4 x 8 and 4       19      206               27            2,924
9, set   36          17    2 x (8, 4, 3, 3)  14      156               27            2,686
10       40          17    4 x 8 and 8       20      237               30            3,264
11       44          17    4 x 11            20      271               33            3,536
12       48          17    4 x 12            20      304               36            3,808
=======  ==========  ====  ================  ======  ================  ============  =========

At M = 8 the construction gives the 14-level network of the detector
specification, section 3. Up to M = 8 a group fits eight lanes, and the network
keeps its 14 levels. Above 8 the lists to be merged hold more than eight keys, so
a network that sorts all M outputs merges over 16 lanes and needs 19 or 20 levels.
The set select keeps 14 levels at M = 9 because it leaves survivors 1 to 8 unsorted.
Built the same way, it needs 15 levels at M = 10 and 16 at M = 11 and 12.

3.3 Estimates
-------------

The next table gives the estimate of the synthesis count at each M with the sorted
select. The parent index has P = ceil(log2 M) bits, and the last column is the count
less 48,000.

====  ===  ====  ======  =========  ======  ======  ======  =====  ======  =========
M     P    Row   Macros  Extension  Select  Path    Memory  Fixed  Total   Less
           bits                             state   side                   48,000
====  ===  ====  ======  =========  ======  ======  ======  =====  ======  =========
6     3    90    10      11,456     9,216   3,908   1,272   6,006  31,858  -16,142
7     3    105   10      13,457     10,630  4,534   1,362   6,006  35,989  -12,011
8     3    120   10      15,545     12,817  5,543   1,452   6,006  41,363  -6,637
9     4    144   14      17,584     22,365  6,446   1,596   6,006  53,997  +5,997
10    4    160   14      19,704     24,158  7,391   1,692   6,006  58,951  +10,951
11    4    176   14      21,867     27,093  8,085   1,788   6,006  64,839  +16,839
12    4    192   14      23,346     30,130  9,194   1,884   6,006  70,560  +22,560
====  ===  ====  ======  =========  ======  ======  ======  =====  ======  =========

A synthesis of the whole design at M = 9 with the sorted select, and with the memory
side changed for three macros a bank, gave 54,180 standard cells. Of these, 272
registers belong to a sixth register rank of the network that the ring does not
have, which leaves 53,908. That is 12,505 more than the same synthesis gave at
M = 8, and it agrees with the table within 130 cells.

The set select was not synthesized with the units. The three select networks at
M = 8 and 9 were instead synthesized alone with RVT cells at TT, which serves only to
compare their sizes, and scaled to the table by the ratio of the two counts of the
M = 8 network (0.744) for the lower figure and of the sorted M = 9 network (0.837)
for the upper. The next table gives the counts.

====================================  ======  ==================  ==================
Network                               Levels  Synthesized alone   Scale of the table
====================================  ======  ==================  ==================
M = 8, specification                  14      17,238              12,817
M = 9, sorted (section 4.1)           19      26,729              22,365
M = 9, set select (section 4.2)       14      22,004              16,400 to 18,400
Compare and swap of survivor 0                133                 100 to 110
====================================  ======  ==================  ==================

With the set select the select at M = 9 takes 16,500 to 18,500 cells, and the
count at M = 9 is 48,100 to 50,200, which is 100 to 2,200 above 48,000. From 8 to 9
the count grows by 12,634 cells with the sorted select, of which 9,548 are the
select, and by 6,700 to 8,800 cells with the set select. The threshold of DR-3
therefore moves from 42,800 to 41,683 cells with the sorted select and to 43,600 to
44,600 cells with the set select.

3.4 Nearest M
-------------

Read literally, the rule compares the synthesis count with 48,000. M = 8 lies 6,637
below. M = 9 lies 5,997 above with the sorted select and 100 to 2,200 above with the
set select, so M = 9 is the nearest on this basis. The whole synthesis at M = 9 with
the sorted select gives the same order (5,908 above).

The plan's 48,000 is the sum of its own unit table (architecture plan, section 4),
which carries about 3,000 hold buffers at the SRAM inputs (DR-12), and the
requirements speak of about 48,000 placed cells. No synthesis count holds these
buffers. The next table compares M = 8 and M = 9 with the set select on each basis.
Hold buffers are counted at five for each SRAM input that a register drives
(section 4.7), 3,030 at M = 8 and 3,710 at M = 9. Placement adds 4.4% to the
synthesis count at M = 8 (43,231 against 41,403 cells), and the routed layout 9.8%
(45,472 cells). The M = 9 figures grow the synthesis estimate by these ratios.

===============================  ================  ===================================  ======
Basis                            M = 8             M = 9, set select                    Nearer
===============================  ================  ===================================  ======
Synthesis (the rule as written)  41,363 (-6,637)   48,100 to 50,200 (+100 to +2,200)    9
Synthesis and hold buffers       44,393 (-3,607)   51,800 to 53,900 (+3,800 to +5,900)  8
Placed cells and hold buffers    46,261 (-1,739)   53,900 to 56,100 (+5,900 to +8,100)  8
Routed layout                    45,472 (-2,528)   52,800 to 55,100 (+4,800 to +7,100)  8
===============================  ================  ===================================  ======

Synthesis and hold buffers alone favour M = 8 by only 200 to 2,300 cells, which is
within the spread of the estimate. On placed cells M = 8 is the nearer by 4,100
cells or more, and on the routed count by 1,300 or more. M = 6 and 7 lie further from
48,000 than M = 8 on every basis. Every unit grows with M, so M = 10 to 12 lie
further above 48,000 than M = 9.

4 Architecture at M = 9
=======================

4.1 Sorted select
-----------------

The sorted select keeps the best 9 of 36 candidates in order of rising key. The
candidate index has 6 bits (4 for the parent, 2 for the branch), so a key has 17
bits. The next table gives the parts of the network as built, before elements are
moved to their earliest level.

=======  =================================  ========================================  ========
Part     Inputs                             Function                                  Levels
=======  =================================  ========================================  ========
Sort     candidates 8g to 8g+7, g = 0 to 3  bitonic sort of eight, as at M = 8        1 to 6
Sort     candidates 32 to 35 (survivor 8)   bitonic sort of four                      1 to 3
Merge A  sorted groups 0 and 1              16-lane bitonic merge, group 1 reversed   7 to 10
Merge B  sorted group 3 and group of four   16-lane bitonic merge, 12 keys, 4 pads    7 to 10
Merge C  sorted group 2 and merge B         lesser half of 16 lanes, 16-lane merge    11 to 15
Merge D  merges A and C                     lesser half of 16 lanes, 16-lane merge    16 to 20
=======  =================================  ========================================  ========

Lanes 0 to 8 of merge D are the new survivors 0 to 8. After the elements with padded
inputs or unused outputs are removed and the rest are moved to their earliest level,
the network has 19 levels with 206 compare-exchange and 27 lesser-only elements. It
was checked on 20,000 random orders of distinct keys and on 20,000 sets of keys with
ties.

No sorted arrangement that was built needs fewer than 19 levels. Every one of them
ends with a merge of 16 lanes or more, because nine sorted outputs do not fit a
merge of eight lanes.

4.2 Set select
--------------

Of the new survivors only survivor 0 has a place that the detector uses. Its metric
is subtracted in normalization, its branch decision is the tentative decision, and
the merge pass of the traceback starts from it. The set select keeps the best 9 of
36 candidates with survivor 0 in lane 0 and the other eight in a fixed lane order
that is not sorted.

It splits the candidates into half X (candidates 0 to 17) and half Y (candidates 18
to 35), and keeps the best nine of each half in order of rising key, as X0 to X8 and
Y0 to Y8. Level 14 joins the halves. Lane i keeps the lesser of Xi and Y(8-i) for
i = 0 to 8, which is exactly the best nine of the 36. In the same level X0 is
compared with Y0. The best candidate is X0 in lane 0 or Y0 in lane 8, and when Y0 is
the lesser a 2:1 swap of lanes 0 and 8 in stage 8 puts it in lane 0. The next table
gives the parts of one half, with their levels after elements are moved to their
earliest level.

=======  ==========================  ===========================================  =======
Part     Inputs                      Function                                     Levels
=======  ==========================  ===========================================  =======
Sort     eight candidates            bitonic sort of eight                        1 to 6
Sort     four candidates             bitonic sort of four                         1 to 3
Sort     three candidates, twice     bitonic sort of four with one pad lane       1 to 3
Merge E  the two groups of three     8-lane bitonic merge                         4 to 6
Merge F  group of four and merge E   16-lane bitonic merge                        6 to 9
Merge G  group of eight and merge F  lesser half of 16 lanes, lowest nine sorted  8 to 13
=======  ==========================  ===========================================  =======

Both halves together have 13 levels, 156 compare-exchange and 18 lesser-only
elements. Level 14 adds 9 lesser-only elements and the compare of X0 with Y0. The
network holds 2,686 register bits at levels 1, 4, 7, 10 and 13, and its estimate is
16,500 to 18,500 cells with the compare and swap (section 3.3).

The set select changes the specification. Survivors 1 to 8 are no longer numbered in
order of rising metric (detector specification, sections 2.3 and 2.6) but in the
order of the lanes. Stated without the network, new survivor i is the lesser of Xi
and Y(8-i), and survivors 0 and 8 trade places when Y0 is less than X0. A
candidate's index, and with it the tie-break, follows its survivor's number, so the
lane order changes which of two equal candidates is kept. The reference model must
therefore take the same order to stay bit-exact, and the argument for the metric
width (detector specification, section 3) must count ranks instead of survivor
numbers. The removal of duplicate survivors (detector specification, section 2.5),
added after this study, keeps the survivor ahead by its number, so with unsorted
survivors it would also need the two metrics compared in stage 1.

4.3 Fit in the recursion ring
-----------------------------

The recursion closes in eight stages, and a stage holds at most three
compare-exchange levels (design review, DR-1). The next table gives the levels that
the ring leaves to the select (detector specification, section 3).

=======  ===========================================  ======
Stage    Other work                                   Levels
=======  ===========================================  ======
3        metric add, branch metric as the lesser sum  1
4 to 7   none                                         3 each
8        gather, next state, normalization, row       1
Total                                                 14
=======  ===========================================  ======

The set select takes the cut of the M = 8 network. Level 1 falls in stage 3, levels 2
to 13 in stages 4 to 7, and level 14 with the compare of X0 and Y0 in stage 8, where
the swap of lanes 0 and 8 comes ahead of the gather and the normalization. Its
compare levels are 17 bits wide against 16 at M = 8, and the placed stage 8 at M = 8
has 77.6 ps in hand. No stage of the set select was timed, so its fit at SS, and that
of stage 8 with the swap and the 9-to-1 gather in particular, is not shown.

The sorted select needs 19 levels, so levels 15 to 19 have no stage. Two ways to
make room for it were examined.

- More levels a stage. Stages 4 to 7 would have to hold 17 levels, four or five
  each. In the placed design at M = 8 the worst path of stage 4, which holds levels
  2 to 4, takes 70 ps from clock to output and 803 ps through the three levels, about
  268 ps a level at SS with the 5% derate, with 23 of its 28 gates SLVT. It meets its
  required time of 946 ps (30 ps uncertainty, 24 ps scan-flop setup) with 72.8 ps in
  hand. The eight placed stages have 58 to 82 ps in hand against about 270 ps for a
  further level, so no choice of flavour adds even one level to a stage. Moving
  registers between stages cannot help either, because the slack of all eight stages
  together is 539 ps, against about 1,340 ps for five levels.
- A deeper ring. Nineteen levels need ten stages. The eight ports enter one a cycle,
  and a port's next sample enters stage 1 as its survivors arrive, so a ring of ten
  stages would need ten slots a port period. That means 1.25 GHz for 8 x 125 Mbaud,
  or 100 Mbaud a port at 1.0 GHz. The requirements fix both the clock and the symbol
  rate.

4.4 Gather
----------

The parent index widens from 3 to 4 bits, and the candidate index from 5 to 6. Each
of the nine new survivors selects its parent's state, two newest decisions and slice
code (39 bits) from nine parents, so the gather holds 351 bits of 9-to-1 selects
against 312 bits of 8-to-1 at M = 8. Each new survivor also selects the complement
flag of its candidate from 36, against 32. The gather stays in stage 8 with the
last compare-exchange level, behind the swap of the set select.

4.5 History row and traceback select
------------------------------------

The history row holds 9 x (12 + 4) = 144 bits. An entry has 16 bits, with the
parent in bits 15:12 above the decision. Each bank takes three 256x64 macros with
one address and one enable, and each macro holds three entries, as the next table
gives. The k-th entry of a macro sits at macro bits 16k + 15 to 16k.

=====  =======  ===============  ===================
Macro  Entries  Macro bits used  Unused macro bits
=====  =======  ===============  ===================
lo     0 to 2   47:0             63:48, written as 0
mid    3 to 5   47:0             63:48, written as 0
hi     6 to 8   47:0             63:48, written as 0
=====  =======  ===============  ===================

The pointer select picks one 16-bit entry of nine by the 4-bit parent of the entry
before it. It decodes the pointer to one line of nine and combines the entries in
three levels of AND-OR cells, the same three levels as the select of eight at M = 8.
The next table gives the traceback loop from a synthesis of the memory side at SS,
with the SRAM's 218 ps access taken at 10% derate, cells at 5% derate and no wires.
That synthesis put plain flops at the entry register, so the required time is taken
from the stage budget of the specification (section 3) as 1000 ps less 30 ps setup
uncertainty and 25 ps scan-flop setup.

=========================================  ========  ========
Path into the bank's entry register        M = 8     M = 9
=========================================  ========  ========
SRAM clock to read data (218 ps + 10%)     240 ps    240 ps
Read data at the entry register            355 ps    356 ps
Pointer at the entry register              442 ps    507 ps
Required time                              945 ps    945 ps
Slack of the read data path                590 ps    589 ps
Slack of the pointer path                  503 ps    438 ps
=========================================  ========  ========

In the floorplan of section 4.6 the third macro of a bank faces a channel about
50 um from the bank's own, so 48 read bits cross that distance. The loop keeps more
than 400 ps for those wires. The SRAM has a typical view only, so these figures are
estimates.

4.6 Floorplan
-------------

The pins of a macro all lie on one edge, so a bank of three cannot face one channel.
The shortest row puts bank 0 lo and mid across bank 0's channel, bank 0 hi and
bank 1 lo across a channel common to both banks, and bank 1 mid and hi across
bank 1's channel. The reorder macros leave the rows. They face each other across a
10 um channel at the east end of the band between the rows, which is 58.7 um high
against the 42 um of a macro. A row is then six 256x64 widths, three bank channels
and three 2 um gaps, two between macro backs and one at the east core edge. The
core is sized again at 50% utilization from the synthesized cell area at M = 9 with
the sorted select and the LEF outlines of the fourteen macros, which are larger than
their Liberty areas of section 1. The next table compares the floorplans.

==============================================  ================  ==============  ==============
Quantity                                        M = 8 (placed)    M = 9, 14 um    M = 9, 10 um
                                                                  channels        channels
==============================================  ================  ==============  ==============
Standard-cell area (synthesis)                  5,559 um2         7,160 um2       7,160 um2
Macro area (LEF)                                6,320 um2         9,129 um2       9,129 um2
Core at 50%, 1.6:1 (um)                         194.9 x 121.5     228.3 x 142.7   228.3 x 142.7
Row length                                      117.2 um          148.3 um        136.3 um
Room west of the rows                           77.7 um (0.40)    80.0 um (0.35)  92.0 um (0.40)
Band between the macro rows                     37.5 um           58.7 um         58.7 um
Recursion cell area                             4,775 um2         6,413 um2       6,413 um2
Recursion density in the room west of the rows  51%               56%             49%
==============================================  ================  ==============  ==============

The specification sets no least width for the room west of the rows. The
architecture plan, section 6, gives the west region about 0.2 of the core and the
center region the rest up to the macro rows, and the floorplan script stops when the
rows leave less than 0.3 of the core width to the west. The rows at M = 9 leave 0.35
of the width with 14 um bank channels and 0.40 with 10 um. With the reorder macros
kept in the rows, as at M = 8, each row would be 18.4 um longer, and the 14 um
channels would leave only 0.27.

The room must hold the recursion (path extension, select and path state). Its cell
area, from the unit syntheses of section 3.1, fills 56% of the room with 14 um
channels and 49% with 10 um, against 51% at M = 8 and below the placement density of
62% in the flow settings. The set select makes both the core and the recursion area
smaller, and by the mean cell area of section 1 it lowers these densities by one to
two points. The floorplan with three macros a bank therefore fits at either channel
width.

4.7 Hold buffers
----------------

The plan counts about five hold buffers at each SRAM input (architecture plan,
section 4). Inputs tied to zero need none. The next table counts the inputs that a
register drives.

================  ======  =================  ======  =================  ======
Macro             M = 8   Inputs each        Inputs  M = 9              Inputs
                  count   (M = 8)                    count, each
================  ======  =================  ======  =================  ======
fakeram_256x64    8       70 (60 data)       560     12, 58 (48 data)   696
fakeram7_256x32   2       23 (13 data)       46      2, 23 (13 data)    46
Total                                        606                        742
================  ======  =================  ======  =================  ======

At five an input this gives 3,030 hold buffers at M = 8 and 3,710 at M = 9.

4.8 Latency
-----------

The delays of the history schedule stay as the specification, section 4, gives them.
With the set select the row still leaves stage 8 and is written at W = 11, the entry
register still takes the selected entry in the read cycle (r = 1), and the reorder
path (a = 3, b = 1) and the decode start (Dd = 112) do not change. The sum stays 128,
so every final decision still leaves 896 cycles after its capture. The wider row and
the third macro change neither the rows of a bank nor the order of the reads.

5 Decision
==========

Read as written, the rule compares the first synthesis count with 48,000 and gives
M = 9, which lies 100 to 2,200 cells above with the set select against 6,637 below
for M = 8 (section 3.4).

The requirements give the size of the block as about 48,000 placed cells, and the
plan's 48,000 carries about 3,000 hold buffers at the SRAM inputs (DR-12). The rule
is therefore taken on the basis of placed cells including hold buffers. This names
a basis that the plan's rule leaves open. On the literal basis M = 9 would follow.

On that basis the first routed layout at M = 8 holds 45,472 standard cells, 2,528
below 48,000. M = 9 is estimated at about 54,000 to 56,000 cells, from its synthesis
estimate with the set select, grown by the 4.4% that placement added at M = 8,
plus five hold buffers at each of its 742 SRAM inputs. That is 5,900 or more above
48,000. Grown instead by the 9.8% from synthesis to the routed layout at M = 8, it is
52,800 to 55,100, still 4,800 or more above. M therefore stays at 8. The RTL keeps
its parameter and the guards that stop a synthesis at any other M.

M = 9 can be built with the set select of section 4.2, which keeps the ring's 14
levels. The traceback loop and the latency carry over (sections 4.5 and 4.8), and the
floorplan with three macros a bank fits with the reorder macros in the band between
the rows (section 4.6). It changes the survivor order of the specification and the
reference model, and its stage-8 timing is not shown. M = 10 to 12 need 15 or 16
levels even as set selects, which the ring does not hold. M = 6 and 7 keep 14 levels
but lie further from 48,000 than M = 8 on every basis.

The next table lists the work that an M = 9 detector would take.

==================  =================================================================
Area                Change for M = 9
==================  =================================================================
RTL                 The set select with the swap of lanes 0 and 8 in stage 8, the
                    M = 8 guards removed from extension, select and path state, a
                    144-bit row, banks of three macros with a 9-to-1 pointer select,
                    4-bit parent and start survivor in history and traceback, M = 9
                    at the top.
Reference model     Already parameterized from 6 to 12. It takes the lane order of
                    the set select for survivors 1 to 8, and its own test gains
                    M = 9, with survivor 8 distinct after the first symbol.
Testbench           Runs at M = 9 and reads 0xDF5E0901 from ID.
Timing              Placed timing at SS of stages 3 to 8 with 17-bit keys, and of
                    stage 8 with the swap and the 9-to-1 gather.
Flow                Rows of three macros a bank with a common channel, the reorder
                    macros in the band between the rows, leaf buffers for fourteen
                    SRAM clock pins in the clock tree hooks, the power grid checked
                    again for 20 mW of macros instead of 14 mW, and the floorplan
                    check for fourteen macros.
Documents           Specification sections 1, 2.3, 2.6, 3, 4 and 6, the bank map,
                    the ID register of the interface specification, and the design
                    review.
==================  =================================================================

6 Runs behind the figures
=========================

The select networks were built by scripts from lists of comparators. They remove
the elements with padded inputs or unused outputs, schedule each element at its
earliest level, count the levels and the register bits, and check every network on
random keys. The sorted arrangements built for M = 9 were four groups of nine, four
of eight and one of four (two ways), three of twelve, two of eighteen, one of 36, and
Batcher's odd-even sort pruned to nine outputs. They need 19 to 21 levels. For the
set select a search over the groups and the merge order of one half found groups of
8, 4, 3 and 3 at 13 levels, and the same search gave the 15 and 16 levels at M = 10
to 12. Two separate scripts checked the kept set and survivor 0 of the set select
against a sort, on 20,000 and on 50,000 random sets of keys, half of them with many
ties. Its generated RTL was simulated on 200 random vectors and gave the same sets.

The whole design and its units were synthesized at SS with ideal clocks and no
placement. The recursion units were synthesized together at each M from 6 to 12. The
generated network at M = 8 gave 13,115 cells against 13,159 for the RTL's own select
in the same run. The whole design at M = 9 and the memory side at M = 8 and 9 were
synthesized from copies of the RTL changed for that M. These changes are not part of
the design. The select networks of section 3.3 and the compare and swap of survivor 0
were synthesized alone with RVT cells at TT. The stage-4 path of section 4.3 comes
from a timing run on the placed design of section 1 at SS, and the routed count from
the report of the final stage of the first routed layout.

Nothing at M = 9 was placed, and no hold repair or clock tree was run at M = 9. The
five hold buffers an input is the plan's estimate. The set select was not timed, so
its 17-bit compare levels and stage 8 with the swap are not shown to meet 1.0 GHz at
SS. No network of 14 levels or fewer that sorts all nine outputs was found, but none
is shown not to exist.
