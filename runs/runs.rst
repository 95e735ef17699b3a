=================
FCU run register
=================

1. Runs
=======

Every flow run that decided something is listed below, oldest first. Timing
is setup at SS (5% OCV, 34 ps uncertainty) and hold at FF. Up to scan the
clocks are ideal and the parasitics are placement estimates. From P5 on the
partition's clocks run through its built tree, and P6 is timed with
extracted parasitics. Utilisation is the specification's (cells and taps
over the core less the macros). Overflow is the global placer's final
overflow up to placement and the global router's after it. DRC is the
router's marker count. Each run's record is named in the last column.

.. table:: Flow runs

   ===  ==============  =============  ========  ==========  =========  ========  ===  ======  ======  =============================
   Run  Level           Stage reached  WNS (ps)  TNS (ps)    Hold (ps)  Overflow  DRC  Util %  Cells   Record
   ===  ==============  =============  ========  ==========  =========  ========  ===  ======  ======  =============================
   P1   fcu_partition   placement      -215.7    -30,946     -2.6       n/a       n/a  57.9    62,824  partition first placement
   P2   fcu_partition   placement      -9.3      -21.1       -2.4       n/a       n/a  55.2    55,326  partition first placement
   P3   fcu_partition   placement      +58.1     0           -3.4       0.194     n/a  53.2    52,573  partition first placement
   T1   fcu_top         placement      -2,786.2  -1,586,506  -3,103.9   n/a       n/a  7.0     17,824  top first placement
   T2   fcu_top         placement      -194.3    -3,796      -172       n/a       n/a  6.8     17,415  top first placement
   T3   fcu_top         placement      stopped   n/a         n/a        n/a       n/a  n/a     n/a     top first placement
   P4   fcu_partition   scan           +38.1     0           n/a        n/a       n/a  56.9    n/a     partition back end
   P5   fcu_partition   clock tree     +20.1     0           +3.4       n/a       n/a  58.1    n/a     partition back end
   P6   fcu_partition   route, GDS     +20.0     0           +8.0       0         4    58.6    n/a     partition back end
   P7   fcu_partition   route, GDS     +26.1     0           +11.6      0         0    58.7    n/a     partition back end
   T4   fcu_top         placement      -669.9    -1,742      -15.0      n/a       n/a  6.8     17,390  top placement on routed views
   T5   fcu_top         scan           -230.4    -510        -7.8       n/a       n/a  6.8     n/a     top placement on routed views
   T6   fcu_top         scan           +4.0      0           -7.8       n/a       n/a  6.8     n/a     top placement on routed views
   P8   fcu_partition   route, GDS     +27.2     0           +11.3      0         0    58.7    54,699  partition back end
   P9   fcu_partition   ECO            n/a       n/a         n/a        n/a       0    58.7    n/a     partition back end
   T7   fcu_top         clock tree     -120.9    -18,374     -133.2     n/a       n/a  n/a     n/a     top clock tree and routing
   T8   fcu_top         global route   -39.0     n/a         +16.1      0         n/a  n/a     n/a     top clock tree and routing
   P10  fcu_partition   clock tree     +9.3      0           +8.1       n/a       n/a  n/a     n/a     partition back end
   P11  fcu_partition   ECO            +11.0     0           +7.8       n/a       0    n/a     n/a     partition back end
   P12  fcu_partition   ECO            n/a       n/a         n/a        n/a       n/a  n/a     n/a     partition back end
   P13  fcu_partition   route, GDS     +9.3      0           +13.1      0         0    58.9    n/a     partition back end
   P14  fcu_partition   ECO, GDS       +9.3      0           +13.1      0         0    58.9    n/a     partition back end
   T9   fcu_top         route, GDS     -10.0     -19.2       -54.7      0         0    8.8     20,783  top clock tree and routing
   T10  fcu_top         route, GDS     -53.0     -7,305.1    -16.5      0         0    9.7     22,525  top clock tree and routing
   T11  fcu_top         route, GDS     -4.2      -6.0        -77.4      0         0    n/a     n/a     top clock tree and routing
   T12  fcu_top         ECO, GDS       -90.6     -1,920.3    -90.1      0         0    9.6     22,211  top clock tree and routing
   P15  fcu_partition   ECO, GDS       +9.3      0           +13.1      0         0    58.9    52,413  partition back end
   T13  fcu_top         ECO, GDS       -2.2      -2.2        +8.8       0         0    8.2     20,063  top clock tree and routing
   P16  fcu_partition   clock tree     +38.8     0           -3.6       n/a       n/a  48.4    52,452  partition closure
   P17  fcu_partition   clock tree     -28.2     -92.8       +9.1       n/a       n/a  48.9    55,089  partition closure
   P18  fcu_partition   ECO, views     -20.5     -40.3       +15.2      0         0    n/a     n/a     partition closure
   P19  fcu_partition   clock tree     -18.5     -32.6       +10.0      n/a       n/a  n/a     n/a     partition closure
   P20  fcu_partition   clock tree     -8.3      -12.2       +9.2       n/a       n/a  48.4    54,472  partition closure
   T14  fcu_top         ECO            +8.0      0           +9.4       0         0    n/a     n/a     core clock structure
   P21  fcu_partition   ECO, GDS       -8.3      -16.2       +3.4       0         0    52.4    53,763  release 1.0
   T15  fcu_top         ECO, GDS       -0.4      -0.4        +8.0       0         0    n/a     14,010  release 1.0
   P22  fcu_partition   ECO, GDS       +11.2     0           +3.4       0         0    52.4    53,763  partition closure
   T16  fcu_top         ECO, GDS       +13.0     0           +6.5       0         0    n/a     14,105  top closure
   P23  fcu_partition   ECO, GDS       +11.2     0           +3.4       0         0    52.4    53,763  release 1.0
   T17  fcu_top         ECO, GDS       +14.5     0           +7.1       0         0    n/a     14,098  release 1.0
   T18  fcu_top         repeater ECO   +9.7      0           +5.5       0         0    n/a     14,226  top repeater ECO
   T19  fcu_top         repeater ECO   +14.7     0           +6.6       0         0    n/a     14,282  top repeater ECO
   T20  fcu_top         repeater ECO   stopped   n/a         n/a        n/a       n/a  n/a     n/a     top repeater ECO
   P24  fcu_partition   ECO, GDS       +11.2     0           +3.4       0         0    52.4    53,763  release 1.1
   T21  fcu_top         ECO, GDS       +14.5     0           +7.1       0         0    n/a     14,098  release 1.1
   T22  fcu_top         repeater ECO   +14.7     0           +6.6       0         0    n/a     14,282  release 1.1
   T23  fcu_top         repeater ECO   +12.8     0           +0.8       0         0    n/a     14,282  top repeater ECO
   T24  fcu_top         repeater ECO   +14.8     0           +2.3       0         0    n/a     14,282  top repeater ECO
   T25  fcu_top         repeater ECO   +16.2     0           +8.0       0         0    n/a     14,330  top repeater ECO
   T26  fcu_top         repeater ECO   +15.5     0           +8.0       0         0    n/a     14,330  top repeater ECO
   P25  fcu_partition   ECO, GDS       +11.2     0           +3.4       0         0    52.4    53,763  release 1.1.1
   T27  fcu_top         ECO, GDS       +14.5     0           +7.1       0         0    n/a     14,098  release 1.1.1
   T28  fcu_top         repeater ECO   +16.2     0           +8.0       0         0    n/a     14,330  release 1.1.1
   T29  fcu_top         repeater ECO   stopped   n/a         n/a        n/a       n/a  n/a     n/a     top repeater ECO
   T30  fcu_top         repeater ECO   stopped   n/a         n/a        n/a       n/a  n/a     n/a     top repeater ECO
   T31  fcu_top         repeater ECO   +2.6      n/a         +4.9       n/a       0    n/a     14,330  top repeater ECO
   T32  fcu_top         repeater ECO   +14.8     n/a         +5.8       n/a       0    n/a     14,330  top repeater ECO
   T33  fcu_top         repeater ECO   +17.5     n/a         +5.1       n/a       0    n/a     14,330  top repeater ECO
   T34  fcu_top         repeater ECO   +14.5     0           +8.0       n/a       0    n/a     14,330  top repeater ECO
   T35  fcu_top         repeater ECO   +14.5     0           +8.0       n/a       0    n/a     14,330  top repeater ECO
   P26  fcu_partition   ECO, GDS       +11.2     0           +3.4       0         0    52.4    53,763  release 1.1.2
   T36  fcu_top         ECO, GDS       +14.5     0           +7.1       0         0    n/a     14,098  release 1.1.2
   T37  fcu_top         repeater ECO   +14.5     0           +8.0       0         0    n/a     14,330  release 1.1.2
   P27  fcu8_partition  ECO, GDS       +14.5     0           +4.1       0         0    52.0    n/a     eight-partition floorplans
   T38  fcu8_top        clock tree     +8.5      0           +4.4       n/a       n/a  n/a     16,186  eight-partition clock trees
   P28  fcu8_partition  ECO, GDS       +17.2     0           +13.7      0         0    n/a     n/a     release 2.0
   T39  fcu8_top        route          -5.1      -6.1        +7.4       0         0    n/a     n/a     eight-partition clock trees
   P29  fcu8_partition  placement      stopped   n/a         n/a        n/a       n/a  n/a     n/a     release 2.0
   T40  fcu8_top        ECO            +10.3     0           +6.6       0         0    n/a     n/a     eight-partition clock trees
   T41  fcu8_top        route          +2.2      0           +5.2       0         0    n/a     n/a     eight-partition clock trees
   P30  fcu8_partition  ECO, GDS       +13.4     0           +0.7       0         0    n/a     n/a     release 2.0
   P31  fcu_partition   ECO, GDS       +11.2     0           +3.4       0         0    52.4    53,763  release 2.0
   T42  fcu_top         ECO, GDS       +14.5     0           +7.1       0         0    n/a     14,098  release 2.0
   T43  fcu_top         repeater ECO   +14.5     0           +8.0       0         0    n/a     14,330  release 2.0
   T44  fcu8_top        finishing ECO  +14.3     0           +10.0      0         0    n/a     13,968  release 2.0
   P32  fcu8_partition  ECO, GDS       +13.4     0           +0.7       0         0    n/a     n/a     release 2.0
   T45  fcu8_top        finishing ECO  +14.3     0           +10.0      0         0    n/a     13,968  release 2.0
   T46  fcu8_top        route          -34.1     -289.8      -2.4       0         0    n/a     n/a     eight-partition clock trees
   T47  fcu_top         repeater ECO   +11.2     0           +6.6       n/a       n/a  n/a     n/a     release 2.0
   P33  fcu_partition   ECO, GDS       +6.0      0           +7.1       0         0    n/a     n/a     releases 1.2 and 2.1
   P34  fcu8_partition  ECO, GDS       +15.4     0           +10.2      0         0    n/a     n/a     releases 1.2 and 2.1
   T48  fcu_top         scan           stopped   n/a         n/a        n/a       n/a  n/a     n/a     releases 1.2 and 2.1
   T49  fcu8_top        scan           -242.0    -991.1      -0.5       n/a       n/a  n/a     n/a     releases 1.2 and 2.1
   T50  fcu_top         clock tree     -5.1      -7.4        -331.2     n/a       n/a  n/a     n/a     releases 1.2 and 2.1
   T51  fcu8_top        clock tree     +1.3      0           +3.4       n/a       n/a  n/a     n/a     releases 1.2 and 2.1
   T52  fcu_top         clock tree     +4.3      0           -2.4       n/a       n/a  n/a     n/a     releases 1.2 and 2.1
   T53  fcu_top         repeater ECO   stopped   n/a         n/a        n/a       n/a  n/a     n/a     releases 1.2 and 2.1
   T54  fcu8_top        ECO            +11.3     0           +9.5       0         0    n/a     n/a     releases 1.2 and 2.1
   T55  fcu_top         ECO, GDS       +13.1     0           +9.1       0         0    n/a     n/a     releases 1.2 and 2.1
   T56  fcu_top         repeater ECO   +3.0      0           -1.5       n/a       121  n/a     n/a     releases 1.2 and 2.1
   T57  fcu8_top        finishing ECO  +10.2     0           +10.4      0         0    n/a     n/a     releases 1.2 and 2.1
   T58  fcu_top         route          -19.6     -96.1       -38.2      0         0    n/a     n/a     releases 1.2 and 2.1
   T59  fcu8_top        clock tree     -175.9    -2,892.5    -116.8     n/a       n/a  n/a     n/a     releases 1.2 and 2.1
   T60  fcu_top         finishing ECO  +4.5      0           +9.9       0         0    n/a     n/a     releases 1.2 and 2.1
   T61  fcu8_top        finishing ECO  +10.1     0           +2.2       0         0    n/a     n/a     releases 1.2 and 2.1
   T62  fcu_top         finishing ECO  +20.0     0           +7.4       0         0    n/a     n/a     releases 1.2 and 2.1
   T63  fcu8_top        finishing ECO  +8.8      0           +6.7       0         0    n/a     n/a     releases 1.2 and 2.1
   T64  fcu_top         finishing ECO  +4.3      0           +9.7       0         0    n/a     n/a     releases 1.2 and 2.1
   T65  fcu8_top        finishing ECO  +8.0      0           +6.4       0         0    n/a     n/a     releases 1.2 and 2.1
   P35  fcu8_partition  ECO, GDS       +13.0     0           +16.7      0         0    n/a     n/a     releases 1.2 and 2.1
   T66  fcu8_top        placement      stopped   n/a         n/a        n/a       n/a  n/a     n/a     releases 1.2 and 2.1
   T67  fcu8_top        finishing ECO  +7.0      0           +8.0       0         0    n/a     n/a     releases 1.2 and 2.1
   T68  fcu8_top        finishing ECO  +7.0      0           +8.0       0         0    n/a     n/a     releases 1.2 and 2.1
   T69  fcu8_top        finishing ECO  +7.0      0           +8.0       0         0    n/a     n/a     releases 1.2 and 2.1
   T70  fcu8_top        route          -15.2     -168.0      -1.7       0         0    n/a     n/a     eight-partition clock trees
   T71  fcu8_top        route          stopped   n/a         n/a        n/a       n/a  n/a     n/a     eight-partition clock trees
   T72  fcu8_top        finishing ECO  +1.6      0           +7.0       0         0    n/a     n/a     eight-partition clock trees
   T73  fcu8_top        route          stopped   n/a         n/a        n/a       n/a  n/a     n/a     eight-partition clock trees
   T74  fcu8_top        clock tree     +6.9      0           -193.9     n/a       n/a  n/a     n/a     eight-partition clock trees
   T75  fcu8_top        route          stopped   n/a         n/a        n/a       n/a  n/a     n/a     eight-partition clock trees
   T76  fcu8_top        finishing ECO  +3.3      0           -0.5       0         0    n/a     n/a     eight-partition clock trees
   T77  fcu8_top        route          -26.9     -484.0      +0.2       0         0    n/a     n/a     eight-partition clock trees
   T78  fcu8_top        finishing ECO  +22.0     0           -4.8       0         0    n/a     n/a     eight-partition clock trees
   T79  fcu8_top        finishing ECO  stopped   n/a         n/a        n/a       n/a  n/a     n/a     eight-partition clock trees
   T80  fcu8_top        finishing ECO  +4.7      0           +5.5       0         0    n/a     n/a     eight-partition clock trees
   T81  fcu8_top        finishing ECO  +4.8      0           +6.6       0         0    n/a     n/a     eight-partition clock trees
   ===  ==============  =============  ========  ==========  =========  ========  ===  ======  ======  =============================

Runs P33 to T57 are recorded in the record of releases 1.2 and 2.1,
section 3. P33 and P34 are the release build's partitions. T48 stopped in
scan on a chain of 871 flops, and the eight-partition top on one of 925. T49 is timed with ideal clocks after scan. T50
and T52 are the clock tree stage, placement parasitics, T50 with the trim
that delayed every leaf and T52 with one register H-tree. T51 is the
eight-partition top's tree stage with the same trim (registers at 704.1 ps
mean). T53 reached
setup +12.6 ps and hold +9.6 ps in the top's ECO and stopped in the
repeater ECO on DRT-0297. T54 is the eight-partition top's ECO (routed at setup -0.4 ps and hold
-9.1 ps) on the RTL before the queue pointers were sized to the queue,
stopped for that change. T55 and T57 are the release build's tops, T55
after its ECO stage. T56 is the repeater ECO on T55, which stopped with
121 router markers, one clock net rerouted and hold -1.5 ps at FF.
T58 to T63 are the tops of the second build of releases 1.2 and 2.1, from
commit 9544c55 on. T58 (at its route) and T59 (after its tree) were
stopped when chain 3 took the westernmost core flops, since its links
crossed the die. T60's finish stopped on a stale path object once; its
second attempt finished, and its sign-off failed on one clock pin slew
only. T61's ECO stopped in its threshold swaps on a stale path object, ran
again with the procedures of flow/lib/eco_swaps.tcl and was stopped in its
finish for the fabric lockup latch's clock. T62 and T63 are the release
build; their rows give sign-off's setup and hold. T62's finish ran three
times on its ECO database (record of releases 1.2 and 2.1, section 4.1).
T64 and T65 are the third build of releases 1.2 and 2.1, from synthesis
at commit 6a90f39 with the RTL changes of design review rows 50 and 51,
and are the release build; their rows give sign-off's setup and hold.
T65's finish ran six times on its ECO database (record of releases 1.2 and
2.1, section 5.1), and its row gives the last, at commit 595350a.
P35 to T67 are the fourth build, of the eight-partition unit alone, with
the partition's clock tree changes of design review rows 56 and 57
(record of releases 1.2 and 2.1, section 6). P35's row gives its sign-off
setup and hold. T66 was stopped in placement when the partition's ECO
stage gained its leaf swaps. T67 ran from synthesis at commit b8bea35;
its finish ran at commits 5070f9d and 0f39fe6, and its row gives
sign-off's setup and hold of the second. On a new machine, with the build
folder lost, every stage of both units ran again from an empty build
folder at commit 0f39fe6. P33, T64, P35 and T67 came out byte for byte
(every hand-off file but the GDS and SPEF, whose headers carry the date).
The rows of P33, T64 and P35 therefore stand, and T67's row gives the
sign-off of the rebuilt database, the first that ran to its verdict. T67's
flat timing missed setup on four paths into the partitions, and T68 is its
finish run again from the same ECO database at commit 68b3001, whose round
3 puts the cells of those paths on LVT. T68's row gives the flow's router
markers; sign-off found 16,932 routing markers on it, since round 3 saved
the database after extraction, which had dropped the router's patches. T69
is the finish again at commit d439c6f, with the swaps ahead of the save,
and the release build's top; its row gives sign-off's setup and hold.
T70 to T73 are the eight-partition top laid out again from its tree stage
on the same partition P35, to bring the partition clock pins back
(Eight-partition unit clock trees, section 7). T70 gave the trunk nets
guides of their own on M6 and M7 after each global route and was stopped
after its route stage, whose timing its row gives. T71 routed the trunk
alone in the tree stage, first with its spacing rule and then without it;
its route stage stopped on GRT-0232 in slew repair. T72 is T71 with the
route stage's global routes allowing congestion, at commit 3549c08, and its
finish ran twice: first with the keep-out bands of round 1 alone (its
sign-off was stopped once round 2's report showed two nets at 360 and 371
ps of slew, 320 allowed), then at commit d19a233, whose round 3 routes such
nets again on M7 and M6; its row gives sign-off's setup and hold of the
second. T73 was a trial in a
separate folder of the tree stage with the trunk's spines kept four routing
cells apart and keep-out bands placed in the tree stage; its second trunk
net changed track at every routing tile edge again (174 vias), and it was
stopped in its route stage.

T74 to T79 are the eight-partition top laid out again from its tree stage
on partition P35, to level the top's registers on the routed trunk
(Eight-partition unit clock trees, section 8). Their flow is that of
commits 9836af9, 602c50e and d4803f9, which the commit after them reverts.
T74 was a trial of the tree stage in a separate folder, with the trunk
routed ahead of the trees and left in place; its row gives the tree stage's
timing, where one call of the hold repair left four crossing endpoints at
-184 to -196 ps, and its route stage was stopped once the keep-out bands'
reader had found one run of eight. T75 (under make, commit 9836af9) stopped
in its route stage on DRT-0206, with one pin of every trunk net not
reached. T76 (under make, commit 602c50e) routes the trunk again at the end
of the tree stage and ran to its GDS; its row gives the flat timing check's
functional figures (shift hold -6.9 ps), and it was not given to sign-off.
T77 was T76's route stage without the keep-out bands, in a separate folder.
T78 was T76's finish again in a separate folder from T76's ECO database, with
the finish of commit d4803f9; its row gives the flow's figures after round
3. T79 was T78 with round 1 routing the trunk alone again; OpenROAD aborted
in the detailed router's write-back (free() in
dbITerm::setAccessPoint) and it stopped in round 1.
T80 is T72's finish again under make from T72's ECO database, at commit
494cd20, whose round 3 levels the top's registers by threshold swaps; its
row gives the flat timing check's functional figures. Its sign-off failed
the clocks check on one pin (scan_lockup_core/CLK, 72.6 ps of slew at TT),
and commit 2b28cc1 reverts that round 3 (Eight-partition unit clock trees,
section 8). T81 is T80 with a third round 3 session on T80's finished
database, in a separate folder at seven threads, which mended the latch's
clock pin; commit fe912d5 puts the level back and runs round 3 three
times, and T81's databases are the build folder's. Its row gives sign-off's
setup and hold.

The cell counts include taps. P1 and P2 ran on earlier RTL than P3, which
ran on the RTL of commit 01059a5, as all later runs did. T4 to T6 place the
top on the views written from P6, with hold not yet repaired. T7 timing is
before repair, and T8 timing after repair at global route. The sign-off run
of P9 was stopped once it had failed the clock slew check. P10 was stopped
in routing for the partition's clock pin fix, P11 and P12 in their ECO stage
on a bank clock leaf over 60 ps. P14 is P13 with one driver swapped to LVT.
T10 ran in three attempts: the first two stopped in the route stage's slew
repair (DPL-0036), and the third, on commit 59bc063 with the SDC of that
commit, routed. T11 is T10 with eight rounds of skew trim in place of four,
run in a separate work tree from the same commit; that change is not on
main, and T11 was not given to sign-off. T12 is on this machine, with eight
trim rounds and a first ECO stage; its routed figures before the ECO were
setup -19.3 ps and hold -76.6 ps. It was not given to sign-off. P15 and T13
are one ``make signoff`` at eight threads in a clean clone of commit e9f1026:
P15 rebuilt the partition with P14's figures, and its DEF, LEF and Liberty
are byte-identical to those of a build of the same inputs in another work
tree. T13 is
the top with repeaters on its long tree nets, the trim that gives registers
on a branch buffer a leaf of their own, the band of rows for the scan ports
and the hold ECO. Their sign-off runs are recorded in ``runs/signoff.csv``.

P16 to P20 and T14 are the closure runs of the eight-cycle pass-0 pipeline,
the new outlines and the designed clock structure, made in a separate work
tree at eight threads (the top at six). P16 is the fourteen-cycle RTL in the
162.432 x 120.96 um outline, with placed timing shown and its tree built
later. P17 to P20 are the eight-cycle RTL in the 166.32 x 120.96 um outline:
P17 with the banks a tree stage early, P18 with the warp fetch mapped for
delay and routed, P19 with the port band as one clock region, P20 with the
warp fetch against 820 ps. Their timing is after the clock tree, on
placement estimates, but for P18, which is routed and extracted. T14 is the
top up to its ECO on views written from P17's clock tree stage, so its
figures are estimates. P21 and T15 are the release build, one ``make
signoff`` in a clean clone; their timing is that of sign-off, and T15's
hold is func hold at FF (shift hold misses by 292 ps at SS, see the
release record).

P22 is P21's routed database with the threshold-swap stage added to its
ECO, built in the main work tree at four threads; its sign-off gave SIGNOFF
PASS. T16 is the top on P22's views at commit d6495d6 with the ECO changes
that followed in the work tree (band repeaters for scan_mode, hold repair
with scan_mode at 1), at eight threads. Its sign-off failed routing, DRC
and LVS, because its ECO swapped cells after extraction and wrote the
database without the router's patches, and it read the partitions at no
power, since no partition run lay beside it; its timing figures are those of
that sign-off. The revised ECO was then tried on T16's routed database and
given to sign-off's timing group alone (top closure record). P23 and T17 are
the release build, one ``make signoff`` in a clean clone at commit db828f9;
P23's figures equal P22's.

T18 to T20 are the top's repeater ECO on a rebuild of the release 1.0
databases in the main work tree, at eight threads. T18 took the nets over
250 ps in one round, and its timing is the ECO stage's on extracted
parasitics. T19 took the nets over 200 ps, with a second round over 280
ps; its timing is that of its sign-off in the work tree, which passed 29
checks and failed levels and record only because no signed-off partition
run and no recorded row lay beside it. T20 was T19 with double spacing on
the changed nets, stopped in detailed routing. P24, T21 and T22 are the
release 1.1 build in a clean clone: ``make all`` at commit 590cb55 and
``make signoff`` at commit af04cb0. P24 and T21 equal P23 and T17 in
every sign-off figure but the partition's workload figure, whose count
changed, and T22's ECO reports equal T19's.

T23 to T26 are the top's ECO on a rebuild of the release 1.0 databases in
the main work tree (``make all`` at commit 877ab8d in an empty build
folder, eight threads). T23 held every other net's wire during the route;
its router ended with no violation, but sign-off's routing check, run on
it with the timing and clock groups, found 36 markers (Top repeater ECO,
section 8.3). T24 is the release 1.1 ECO again, with wire tables, and its
timing is the ECO stage's own report, which reads hold lower than
sign-off (T22, the same ECO, gave +6.6 ps at sign-off). T25 adds the hold
buffers at the partitions' scan inputs and T26 a third round with double
spacing; their timing, and T23's, is that of sign-off's frozen, slack,
clocks, electrical, routing and parasitics groups in the work tree.

P25, T27 and T28 are the release 1.1.1 build, one ``make signoff`` in a
clean clone at commit 827307c (Release 1.1.1). T29 to T34 are trials of
the top's ECO in separate work trees on that build's release 1.0 top
(Top repeater ECO, sections 5 and 8.3): T29 and T30 stopped in detailed
routing; the timing of T31 to T33 is the ECO stage's own report, which
reads hold lower than sign-off; T34's is sign-off's slack group, run with
its clocks group in the work tree. T35 is T34's change at commit 70e904f
in the main work tree, at eight threads, on its rebuild of the release
1.0 databases; its timing is a whole sign-off run of the ECO top there
(SIGNOFF PASS, with the partition's sign-off of that rebuild beside it).
P26, T36 and T37 are the release 1.1.2 build, one ``make signoff`` in a
clean clone at commit 70e904f (Release 1.1.2).

P27 to P30 are the eight-partition unit's partition and T38 to T41 and
T44 its top (Eight-partition unit floorplans, Eight-partition unit clock
trees). T38 is the top's clock trial on views of P27's tree stage; T39 ran
in a separate work tree on P27's views, T40 in the main work tree on P28's,
and T41 is T40's tree and route again with the regions levelled on M6
estimates; their timing is the flow stages' own reports. P29 was stopped in
placement when the partition's SDC gained its transition limit. P30 and T44
are the release 2.0 build in a fresh clone, with sign-off timing (Release
2.0). P31, T42 and T43 are release 1.x built again on the changed files in a
clone at commit a665c56, and equal P26, T36 and T37 in every figure.
P32 and T45 are release 2.0 built again in a fresh clone, with sign-off
timing, and equal P30 and T44 in every figure. T46 is a trial of wide
trunk wires on P32's views in the main work tree, stopped after its route
stage; its timing is that stage's own report.
T47 is release 1.x's repeater ECO top rebuilt at commit ea12439; its
timing is the corrected flat timing check's, through both levels, and its
sign-off had not finished.

