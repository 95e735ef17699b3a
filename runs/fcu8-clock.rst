=================================
Eight-partition unit clock trees
=================================

1. Budget
=========

The core clock reaches every partition leaf through the top's trunk and the
partition's own tree. With 142 um partitions the balanced route from the
corner pin to each partition pin is about 672 um, against 575 um in
release 1.x, so the pins arrive later. The specification's budget at SS
gives the top 320 ps to the partition pins, within 10 ps of each other, and
the partition 230 ps of mean leaf behind its pin with at most 30 ps of
skew, so that the latest sink of both levels stays under 600 ps and the
skew through both levels under 100 ps.

2. Partition tree
=================

Release 1.x's partition tree, with its RVT buffers, measured 254 ps of mean
leaf routed. The square outline puts the channel ends about 175 um of wire
from the clock pin, so the same tree would have landed near 270 ps. The
derivative keeps the tree's structure (an LVT BUFx24 at the pin, one per
region for the port band and the two field channels, the banks one stage
early) and builds every level of it from LVT buffers (BUFx8, BUFx12 and
BUFx16f). The skew trim aims at 25 ps. Every leaf shares the LVT stages, so
the change adds no skew between corners within the partition.

The following table compares the tree with release 1.x's at the tree stage,
on placement estimates at SS, midway between early and late arrival.

.. table:: Partition tree after the clock-tree stage

   ======================  =========  ============
   Figure                  P27        release 1.x
   ======================  =========  ============
   register sinks          5,016      5,016
   mean arrival (ps)       234.0      270.0
   min arrival (ps)        226.4      257.4
   max arrival (ps)        247.3      285.1
   skew (ps)               20.9       27.7
   ======================  =========  ============

Placement estimates read the tree about 16 ps later than routed wires in
release 1.x (270 ps against 254 ps), so the routed mean leaf is expected
near 218 ps. Routed, the worst register clock pin slew at TT is 26.8 ps
(limit 60 ps).

3. Top clock trial
==================

The top's clock was tried on views written from the partition's clock-tree
stage (run T38, ``make fcu8-clock-trial``) before either floorplan was fixed.
The trunk runs from the corner pin north along the west strip and east
along the central channel to the middle of the four partition columns, with
LVT BUFx16f repeaters at most 150 um apart. At its end the split to the
columns is a stage of its own: one driver for each half of the channel
takes a branch of 147 um to the middle of its two columns, where one driver
for each column takes it a further 73 um to the column's driver, which
feeds the two partition pins north and south of the channel. No branch is
longer than the repeater spacing, and every partition pin is behind the
same six buffers.

The first trial built the top's registers one tree from the channel's
middle, as release 1.x does. The tool's H-tree over the 600 um wide die
left leaf nets of up to 1.4 ns of slew, the registers spread from 703 to
1,232 ps, and hold repair stopped at its buffer limit (RSZ-0060). The top's
registers were therefore split into six regions (the west strip, the east
strip, and one along the channel per partition column), each with a driver
at the middle of its registers, fed from the trunk by repeaters at most
150 um apart. The west strip takes its feed from the trunk where it passes
the strip. Delay buffers ahead of each region's feed level its mean
arrival 20 ps below the partition view's latest leaf, so that the latest
sink of both levels is a partition leaf, and the skew trim then keeps the
registers within 35 ps.

.. table:: Top clock trial, placement estimates at SS

   ===================================  ==============  ==============
   Figure                               T38             T39
   ===================================  ==============  ==============
   partition pins, M6 estimate (ps)     349.4 to 350.4  349.1 to 350.2
   register skew (ps)                   34.8            32.4
   setup WNS after the tree (ps)        +8.5            +11.1
   hold WNS at FF after the tree (ps)   +4.4            +5.1
   ===================================  ==============  ==============

The trunk's M6 estimate reads the partition pins about 6% later than the
routed wires did in release 1.x (291 ps against 269 to 275 ps), which puts
the derivative's pins near 328 ps routed, at the edge of the 320 ps budget.
A trial with BUFx24 repeaters 110 um apart read 396 ps, since the larger
input load slowed each stage more than the shorter wire saved.

Every clock net of the top gets a non-default rule of double spacing on M5
to M7, so signal routes keep a track away from the clock wires.

4. Routed partition pins
========================

Routed, the partition pins of the release build arrive at 325.6 to 331.7 ps
at SS in the route stage's report, and at 331.1 ps in the clock hierarchy
check (runs T44 and T45), 11 ps over the 320 ps budget. Three trunks were
tried, each on the same floorplan and the same partition views.

.. table:: Trunk trials

   ==========================================  ========  ===================  =====================
   Trunk                                       Run       M6 estimate          Routed
   ==========================================  ========  ===================  =====================
   BUFx16f every 150 um, default-width wires   T44, T45  349.3 to 350.4 ps    325.6 to 331.7 ps
   BUFx24 every 110 um                         T38       396 ps               not routed
   BUFx16f every 150 um, wide wires            T46       349.3 to 350.4 ps    333.1 to 335.9 ps
   ==========================================  ========  ===================  =====================

Run T46 gave the trunk, split, branch and feed nets a non-default rule of
0.12 um wires on M5 and 0.16 um wires on M6 and M7, the wider widths of the
kit's width tables. With the wide spacing written into the rule as well,
global routing stopped with GRT-0228 on an edge whose usage had wrapped
below zero (65,477 against a limit of 3,300), so the rule sets the widths
alone and the spacing tables keep 0.072 um around each wire. The router
ended with no violation (5,876 in the first pass against 5,075). The pins
came out 2 to 8 ps later than with default wires, and the route stage read
setup at -34.1 ps against -22.1 ps. The likely cause is that each 150 um
stage gains more capacitance at its driver than it saves in resistance, as
the BUFx24 trial had shown for a larger input load. The run was stopped
after the route stage, and the rule was not kept.

After three trials the partition pins stay 11 ps over their budget. The
whole hierarchy keeps its limits, with 574.8 ps of insertion and 68.5 ps of
skew at SS (run T44).

5. Partition tree of the fourth build
=====================================

Routed partition P34 read 33.7 ps of register skew at SS (30 allowed) and
230.1 ps of mean leaf behind its pin in the clock hierarchy check of run
T65 (230 allowed). Its register clock pins, read on P34's own extracted
parasitics with late arrivals and the SDC's 5% derate, had two causes:

- Each region driver drove one load, the tool's root buffer of that
  region's tree, placed beside it. Every leaf passed two BUFx24 in a row
  at the same place, 33 ps at SS.
- The banks' clock buffers hang one stage early, on the region roots'
  nets, and took those nets across each channel to the banks. In the west
  channel the two northern branches arrived 8 to 10 ps after the southern
  ones at their inputs, and their 650 registers 245 to 257 ps against a
  mean of 237.5 ps. They set the latest leaf, and the skew trim of the tree
  stage, which works on placement estimates and only delays leaves, delayed
  88 of 201 leaves in its first round. Eleven leaves took a second trim
  buffer, and after routing they arrived 250 to 255 ps.

The tree stage of partition P35 takes the region drivers out once the tool
has built the tree, so each region root hangs on the root buffer's net, and
gives the bank buffers of each region root a BUFx24 of their own beside it,
fed from the same net. The tool's tree and the trim are otherwise
unchanged. Routed, the earliest band leaves still came out 30.2 ps before
the latest register, so the ECO stage puts each leaf buffer whose earliest
register is more than 27 ps before the latest on its RVT twin; a swap moves
no wire.

.. table:: Partition tree, P34 and P35

   ======================================  ==========  ==========
   Figure                                  P34         P35
   ======================================  ==========  ==========
   tree stage, midway estimates: mean      237.9 ps    211.6 ps
   tree stage: latest                      256.5 ps    223.5 ps
   tree stage: skew                        26.7 ps     24.9 ps
   skew trims, first round                 88          15
   routed, late at SS: mean                237.5 ps    214.1 ps
   routed: latest                          257.5 ps    230.9 ps
   routed: earliest                        223.7 ps    200.6 ps
   routed: register skew                   33.7 ps     30.2 ps
   after the ECO stage's leaf swaps        n/a         26.8 ps (7 leaf buffers)
   ======================================  ==========  ==========

The routed figures are read on each partition alone, with the SDC's drive
at its clock pin; the clock hierarchy check reads them behind the top's
drive (record of releases 1.2 and 2.1, section 6.2).

6. Partition pins after the finish
==================================

Run T65's partition pins read 351.4 to 359.2 ps in the clock hierarchy
check, 17 ps later than run T63's 342.2 ps. The clock path from the port
to each partition pin was read stage by stage on T65's ECO database and on
its finished database, each with its own extracted parasitics at SS, late
arrivals with 5% derate. The ECO database reads the pins at 344.6 to
346.8 ps, so the rebuild from synthesis accounts for up to 5 ps and the
finish for 6.5 to 12.2 ps. Every trunk net kept its wire in the finish
(their wires are not destroyed, only the root net from the port is), but
the finish routed every signal wire again, and the new neighbours raised
the trunk nets' capacitance: the first trunk net, 148 um up the west
strip, went from 16.0 to 19.3 fF, and the pin of the first trunk repeater
beyond it arrived 6.2 ps later. The delay grows along the trunk to the
east columns, whose pins gained 12.2 ps. The trunk's non-default rule
doubles the spacing to its neighbours on M6 and M7; a wider rule was not
tried.

7. Trunk wires
==============

Run T69's partition pins read 351.4 to 357.2 ps in the clock hierarchy
check, against 331.1 ps in release 2.0 (runs T44 and T45). The databases
of release 2.0 are gone, so the growth cannot be split between builds run
by run. It was traced on T69's own databases instead, stage by stage from
the port to each partition pin, with each database's extracted parasitics
at SS and late arrivals with 5% derate.

- The global router put the trunk nets on the lowest layers of the clock
  range (M5 to M7) and left M7 unused over the whole top (0.00% of its
  resources in the route stage). The first trunk net, 147 um up the west
  strip, ran on M5, whose wires read about 20 ohm/um against 13 on M6 and
  M7: 2,983 ohm, 24.7 ps of wire and 76 ps of slew at the next repeater.
- The west split net was given the channel's south edge row, beside two
  register feeds with the same spacing rule, and the detailed router took
  79 um of it onto M4 with jogs on M2 and M3: 2,918 ohm against 2,075 ohm
  for the east split net, and 37.4 ps of wire against 23.7 ps. On the
  route stage's ECO database the west pins arrived 17.5 ps after the east
  ones (355.7 to 356.4 ps against 338.6 to 339.0 ps).
- Round 3 of the finish levels the pins by slowing the early buffers, so it
  put the east column drivers on RVT and brought the east pins up to the
  west ones (351.2 to 351.6 ps).

Both causes lie in the trunk's wires. The trunk was planned on M7 up the
strip and M6 along the channel, and nothing held its nets there. The mend
was built in runs T70 to T72 on the same tree and partition views:

- Run T70 gave the seven trunk, split and branch nets guides of their own
  after each global route: a stack from each pin to M6 or M7, one spine
  on M6 along the channel or on M7 up the strip, and links on the other
  layer, three global routing cells wide. Routed with the rest of the
  design, every net kept to M6 and M7, but two channel nets changed track
  by a via to M5 or M7 every few um (2.7 and 3.0 kohm against 1.9 kohm for
  a straight run). The route stage read the pins at 337.6 to 345.0 ps.
- Run T71 routes the seven nets alone at the end of the tree stage, once
  their buffers are FIRM, with every other net set aside
  (``flow/fcu8_top/trunk_route.tcl``). With the trunk's double-spacing
  rule, the second trunk net still changed track at every routing tile
  edge, about every 4 um (158 vias, 3.6 kohm), and the east branch net went
  onto M4. Without it, each net came out as one straight run with a stack
  of vias at each pin (10 to 20 vias, 1.9 to 2.1 kohm); the rule is set
  again after the route. Alone, these wires carry the pins at 288 to 298
  ps (column stubs unrouted). The route stage's slew repair then stopped on
  GRT-0232 in the global router's incremental routes, although the full
  route before them had no overflow.
- Run T72 is T71 with the route stage's global routes allowing congestion.
  Its detailed route ended clean, and the pins read 344.7 to 351.7 ps:
  among the channel's signal wires the trunk nets' coupling capacitance
  rose to 5 to 16 fF a net, and the router rerouted part of the third trunk
  net (2,047 to 2,532 ohm). Round 1 of the finish, which routes every signal
  wire again, therefore first puts obstructions on M6 beside each run of
  the trunk along the channel (``flow/fcu8_top/trunk_keep_out.tcl``):
  0.288 um high, 0.08 um from the wire's edge, stopping short of the power
  straps, of the wires and vias that the round keeps and of the trunk's
  pins (43 bands beside 10 runs). Round 1's extraction read the pins at
  334.8 to 336.8 ps, the coupling capacitance at 1 to 11 fF a net.
- With the bands, round 2's repeaters left two nets from the channel to the
  die's south edge on M3 in the gap between partitions 6 and 7 and on M2
  along the edge (about 9 kohm), whose loads read 359.8 and 371.4 ps at SS
  (320 allowed). Round 3 routes every signal net with a load over 300 ps at
  SS again on guides of its own on M7 and M6, ahead of its other mends, and
  both nets came out on M7 and M6 with their loads at about 70 ps. In the
  same session its clock pin and load mends then found nothing (setup
  -19.6 ps at SS), so the finish runs round 3 twice; the second session
  made them (two clock pin buffers, one load split) and ended at +6.5 ps.

.. table:: Trunk nets and partition pins, late at SS

   ==============================  ===================  ===================  ===================
   Figure                          T69, ECO stage       T72, route stage     T72, finished
   ==============================  ===================  ===================  ===================
   first trunk net                 M5, 2,983 ohm        M7, 2,047 ohm        M7, 2,047 ohm
   second trunk net                M6, 2,139 ohm        M6, 1,922 ohm        M6, 1,922 ohm
   west split net                  M4 and M6, 2,918     M6, 1,931 ohm        M6, 1,931 ohm
                                   ohm
   coupling capacitance a net      3 to 13 fF           5 to 16 fF           0 to 11 fF
   partition pins, west            355.7 to 356.4 ps    344.7 to 345.2 ps    335.1 to 336.0 ps
   partition pins, east            338.6 to 339.0 ps    351.1 to 351.7 ps    336.7 to 337.1 ps
   ==============================  ===================  ===================  ===================

The first columns are read stage by stage on each database's own
extraction; the finished figures are the clock hierarchy check's (run
T72). The pins of T72 arrive at 335.1 to 337.1 ps, 20.1 ps earlier than
T69's and within 2.0 ps of each other, so round 3's levelling made no
swap. They stay over both the 320 ps share and the 331.1 ps of release
2.0. Read alone in the tree stage, the same trunk carries the pins at 288
to 298 ps; the difference is the other wires of the channel. The bands
took the coupling to signal wires on M6 down, but the wires that cross
the channel on M5 and M7 raised each channel net's capacitance to ground
from 10 to 15 fF alone to 15 to 21 fF, and the third trunk net, which the
route stage's detailed route rerouted in part (2,532 ohm), still couples
11 fF to its neighbours. Resizing the four column drivers to BUFx12f, read
on round 1's database, would take 3.1 ps off.

The top's registers are levelled in the tree stage against the pins'
arrival on an M6 estimate of the trunk, about 350 ps. With the pins 13 ps
earlier than that estimate, the registers' mean (551.9 ps) lies 9.0 ps
after the partitions' mean leaf (542.9 ps), and the clock hierarchy check
fails that balance, which run T69 met. Insertion through both levels is
573.7 ps at a top register and the skew 75.8 ps, within their limits.
Levelling the registers against the routed trunk needs the trunk routed
ahead of the levelling in the tree stage, and a new layout.

8. Register level on the routed trunk
======================================

Runs T74 to T79 laid the eight-partition top out again from its tree stage
on partition P35, with the flow of commits 9836af9, 602c50e and d4803f9, to
level the top's registers on the trunk as routed and to keep the channel's
wiring off it. None of them is signed off, and commit 620f1a6 takes the flow
back to that of run T72; run T81 (end of this section) is the unit's top.
The figures are at SS
with 5% derate, from the flow's reports and from the clock hierarchy and
flat timing checks on T76's finished database (both run here).

What the flow changed:

- The tree stage routes the trunk, split and branch nets as soon as their
  buffers are placed, extracts them, and reads the partition pins on that
  extraction (column stubs and every net below the trunk's end on the M6
  estimate): 289.2 to 295.8 ps, where the M6 estimate read 347.5 to 348.5 ps.
  The registers are aimed at 480.2 ps on the routed trunk, 512.6 ps on the
  estimate (535.0 ps in T72).
- The tool's root buffer beside each region driver is taken out, and the
  driver, as a BUFx24, drives the tree's first level: in T72 every top
  register passed 62 to 73 ps of two drivers in a row there.
- The column drivers are BUFx12f; the tree stage's hold repair runs again
  while hold misses at FF (in T74 one call left the fabric lockup latch's
  link and three synchroniser inputs at -184 to -196 ps).
- The keep-out bands beside the trunk come before the route stage's first
  global route, and their reader follows the layer through every via of a
  DEF statement: the old reader, which reads only statements that open on
  M6, found one run of eight in T74's trunk.
- Round 3 of the finish brings the registers' mean to the tree stage's aim
  within 5 ps by threshold swaps that move no wire (T76: the delay buffers
  ahead of the feeds; T78: one level of the tree at a time for every region
  alike).

What came out:

- Left in place through the trees, repairs and legalisations, the trunk's
  wires lost one pin each in the route stage's detailed route (T75,
  DRT-0206). Routed again at the end of the tree stage, as in T72, they
  routed clean (T76).
- With the bands from the start, T76's route stage read the pins at 312.6
  to 322.2 ps, and 312.7 to 318.3 ps after the ECO stage; the same route
  stage without the bands (T77) read 329.6 to 333.8 ps, and T72's 344.7 to
  351.7 ps.
- The route stage's detailed route still took parts of the trunk onto M4:
  130.2 um of the west branch net (15.6 um left on M6) and 72.8 um of the
  third trunk net. Round 1 of the finish routes every signal wire again
  around them, and their capacitance rose from 24.9 and 18.7 fF (ECO stage)
  to 31.9 and 26.1 fF. After round 2 the pins read 332.7 to 338.2 ps; the
  finish's own guides for the trunk (T78) changed nothing, since the M4
  runs were already there.
- The balance is met: T76's registers read 524.8 ps in the check, between
  the partitions' earliest leaf (496.0 ps) and mean leaf (542.7 ps), and
  T78's round 3 reads 535.0 ps before its level and 524.1 ps after it (aim
  524.1 ps). T78's mean before the level, 535.0 ps, already lay 7.7 ps
  below the mean leaf that the check reads on T76.
- Hold is not: in T76 the delay buffers' swaps moved the regions unequally
  (their counts differ by region), and flat timing read hold -0.5 ps in
  func and -6.9 ps in shift at FF. In T78 round 3's clock pin mend fed the
  two core reset synchroniser flops from a buffer 84 ps behind its input
  net at FF, and the flow read -4.8 ps (core_rst_n removal) in func and
  -12.7 ps (u_cdc.u_fab_running_sync) in shift.
- T79, T78 with round 1 taking every clock wire off and routing the trunk
  alone again before the rest, stopped when OpenROAD aborted in the
  detailed router's write-back (free() in dbITerm::setAccessPoint).

.. table:: Eight-partition top, T72, T76 and T80, clock hierarchy and flat timing checks at SS and FF

   ==================================  ===================  ===================  ===================
   Figure                              T72                  T76                  T80
   ==================================  ===================  ===================  ===================
   partition pins                      335.1 to 337.1 ps    333.0 to 338.5 ps    335.1 to 337.1 ps
   top registers' mean                 551.9 ps, outside    524.8 ps, within     534.5 ps, within
   partitions' earliest and mean leaf  497.9 and 542.9 ps   496.0 and 542.7 ps   497.9 and 542.9 ps
   top registers                       538.0 to 573.7 ps    484.2 to 563.1 ps    518.8 to 558.1 ps
   latest sink, skew                   573.7 ps, 75.8 ps    563.1 ps, 78.9 ps    560.4 ps, 62.5 ps
   flat hold at FF, func and shift     +7.0 and +7.0 ps     -0.5 and -6.9 ps     +5.5 and +5.5 ps
   ==================================  ===================  ===================  ===================

Two causes remain for the next layout. The route stage's detailed route
reroutes parts of the trunk onto M4 although the trunk was routed alone on
M6 and M7, so the trunk needs holding through the route stage (as special
wiring, or with its own guides there), and round 3's clock pin mend needs a
hold check that buffers, not only swaps.

Round 3's register level alone, one level of the tree at a time for every
region alike, was then added to T72's flow (commit 494cd20), and T72's
finish ran again from its ECO database as run T80. Rounds 1 and 2 are
T72's; round 3 read the registers' mean at 551.4 ps on round 2's
extraction and swapped the region drivers' loads and then the leaf
buffers to LVT (131 cells), which brought it to 534.6 ps, 10 ps short of
its aim of 524.6 ps, since no level was left. The clock hierarchy check
on T80 reads the mean at 534.5 ps (518.8 to 558.1 ps), 8.4 ps before the
partitions' mean leaf of 542.9 ps; the latest sink is a partition leaf at
560.4 ps and the skew through both levels 62.5 ps. The partition pins are
T72's (335.1 to 337.1 ps). Flat timing reads setup +4.7 ps at SS and hold
+5.5 ps at FF in func, and hold +5.5 ps in shift. Sign-off failed its
clocks check on one pin: scan_lockup_core/CLK read 72.6 ps of slew at TT
(60 allowed) in func and shift. The last round 3 session had mended three
west-strip flops' clock pins with a buffer fed from the net ahead of their
leaf, which also clocks the latch, and no later session read the latch's
slew. Commit 2b28cc1 took the level out again. Run T81 is T80 with a
third round 3 session on T80's finished database, which found the latch's
pin over 62 ps at SS and gave it a buffer of its own beside it; commit
fe912d5 puts the level back with that session. The check reads T81's
registers at 535.2 ps (518.4 to 558.1 ps), the latest sink and skew as
T80's, and flat timing setup +4.7 ps and hold +6.6 ps at FF in func and
shift. Sign-off gives SIGNOFF PASS with 29 checks (setup +4.8 ps at SS, hold +6.6 ps at FF, worst clock pin slew 48.9 ps at TT).
