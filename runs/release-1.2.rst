=========================
Releases 1.2 and 2.1
=========================

1. Product
==========

Releases 1.2 (six partitions) and 2.1 (eight partitions) are releases 1.1.2
and 2.0 with five repairs of the RTL, found by driving the top ports of
both units (design review, section 7, rows 37 to 41). Both units are built
again from the RTL through every stage of the flow, its ECO stages
included, and signed off again. The partition RTL changes in the sequencer
alone, and the top RTL in the reset pipeline, the scheduler, the input
ports, the status and configuration crossings, the result bus and the
merge.

2. Repairs and their tests
==========================

Each repair has a run of the project's benches that fails without it. The
runs and what they gave on the RTL before each repair are listed below.
Each repair holds in both units.

.. table:: Repairs and failing runs

   ===  ==========================  ================  ================================================
   Row  Repair                      Bench run         Before the repair
   ===  ==========================  ================  ================================================
   37   sequencer waits for the     partition         "2 engine accesses meet on bank 3" (assertion),
        pass-0 write-backs          short_stripes     result 768 of case short_n4 differs from the
                                                      model
   38   stream pairing after a      top core_reset    "out_bwd: frame starting with beat ... is none
        core reset                                    of the sent frames 0 to 3", both units
   39   top held in reset across    top short_reset   "output beats 96/96 of 192 after 40000 cycles"
        the partition columns                         after a reset of one edge, both units
   40   status words kept through   top regs          DISCARDED gains 0 where 4 beats were discarded,
        a core reset                                  FRAMES 1 where 2, both units
   41   two-lane result bus and     top workload      "vectors_per_kcycle 347.8 below the unit rate
        early credits                                 of 353.2" at eight partitions
   ===  ==========================  ================  ================================================

The second part of short_reset (eight partitions, W 8, H 8, a five-cycle
reset 2,012, 2,092 and 2,119 cycles after the first beat) did not fail
before the repair at the bench's clock phase. In scratch runs the
configuration change under busy partitions showed in 604 of 604 points of a
sweep over those times, and the bank assertion fired once, at 2,123 cycles.
The iter0 run was folded into other runs to keep twelve runs, and its case
is still run, with stalls, by backpressure, regs and stream_error.

The top workload run now sends one frame of a full group and 300 rows at
full rate on every port and counts the output vectors over the middle half
of the frame. Its figures are given below.

.. table:: Sustained rate, top workload run

   =============================  ==================  ==================
   Figure                         six partitions      eight partitions
   =============================  ==================  ==================
   vectors per 1000 cycles        347.8               381.0
   (before the rate repair)       347.8               347.8
   cycles per group row           276                 336
   vector passes per partition    456.5               458.3
   unit rate from 425             324                 353
   =============================  ==================  ==================

The merge's queues hold two results a lane. Four gave the same figures
for 1,454 more cells in the six-partition top (14,474 synthesised in place
of 13,020).

A scratch review of the changed RTL (scratch benches in a build folder, both
units) found no further fault. It ran back-to-back stripes of H 1 to 12 at
every N, odd stripe counts and frames of one to three groups under random
back-pressure, one- and two-edge core resets at every cycle over the end of
a frame, status events at every reset offset, and repeated stream-pairing
resets. One case fails by design: a fabric and a core reset together, with
a forward mark lost, pair the next frames one apart, because the count of
lost marks is cleared with both resets. The interface, section 5.3, now
states that after both resets the sender starts both streams with the same
frame.

3. First build
==============

3.1 Runs before the first build
-------------------------------

Both units were built with ``make signoff`` and ``make signoff-fcu8`` in
the main work tree, side by side at six threads each, from the committed
files of each commit named below, in a build folder that was empty at
the start of the session. A stage ran again only where the content of its
inputs had changed. The partitions were built first (runs P33 and P34). The tops then
needed four changes before they could close, each found in its own stage's
report and each a commit of its own. They are listed below as the runs that
found them.

.. table:: Top runs before the release build

   ====  ========  ==========  ==================================================  ==========================================
   Run   Level     Stage       Finding                                             Change
   ====  ========  ==========  ==================================================  ==========================================
   T48   fcu_top   scan        "a chain of 871 flops exceeds 800": the two-lane    chain 3 carries the core flops beyond
                               result bus and its queues raised the top's core     three equal chains between two DLLx1
                               flops to 2,625 on three chains                      lockup latches, its ends on fabric flops
   T49   fcu8_top  scan        cfg_height[2] to u_merge.granted_q[4] -114.8 ps     the merge keeps a registered copy of the
                               with ideal clocks: the shadow register sits across  last row
                               the die from the merge's new credit logic
   T50   fcu_top   clock tree  the skew trim delayed every leaf in all eight       the lockup latches leave the tree during
                               rounds, registers at 716.9 ps mean: the latches'    the trim
                               clock pins read 60 ps after their leaves
   T51   fcu8_top  clock tree  the same, registers at 704.1 ps mean                the same
   T52   fcu_top   clock tree  one H-tree from the channel's middle spread the     five register regions fed from the trunk,
                               registers from 501.5 to 667.8 ps, 584.2 ps mean     as in the eight-partition top
                               after the trim, after the partitions' leaves
   ====  ========  ==========  ==================================================  ==========================================

The scan stage of T48 also showed that the core snake had been turned to
chain 0's ports before it was cut, so chain 0 took the east end and its
last flop drove scan_out[0] across the die (-242.0 ps in T49). The snake is
now cut from west to east first, as before.

3.2 Results of the first build
------------------------------

The partitions were built at commit 61f261a and are unchanged since, as
their stages found on every later ``make`` (the later commits change top
RTL, top scripts and documents; the partition's synthesis ran again on
each and wrote the same netlist). The tops were built at commit c502e80,
and the repeater ECO ran at commit 64335a1. The figures of each run are
given below.

.. table:: Release build

   ====================================  ==================  ==================  ==================
   Figure                                P33 / P34           T55 (fcu_top)       T57 (fcu8_top)
   ====================================  ==================  ==================  ==================
   sign-off                              PASS / PASS         FAIL, 3 of 29       FAIL, 4 checks
   setup at SS, sign-off (ps)            +6.0 / +15.4        +30.2               -36.5
   hold at FF, sign-off (ps)             +3.2 / +11.8        -5.3 (func)         +0.2
   routed, flow's report (ps)            -13.3 / +15.4       -18.7 / -10.3       -0.3 / -12.7
   after the ECO stage (ps)              +6.0 / +15.4        +13.1 / +9.1        +10.2 / +6.9
   top registers at the tree stage (ps)  n/a                 483.5 to 534.4      511.7 to 556.9
   ====================================  ==================  ==================  ==================

The partition rows give setup and hold, the top rows setup over hold. The
partition's route ran at six threads for 31 minutes, the top's for 15
(six partitions) and 28 minutes (eight).

The repeater ECO on T55 (run T56) stopped. Round 1 placed 215 repeaters on
221 nets and 48 hold buffers, and the detailed route stopped on DRT-1231 at
``fwd_head_data[48]`` (a D pin without an access point). The retry, which
before this build could not read the pin from the error, destroyed that
net's wire and routed again: 64 iterations left 121 markers (62 cut
spacing, 38 shorts, 15 end-of-line keep-outs, 6 spacing) spread along the
central channel from x = 26 to 430 um. Round 2 placed 3 repeaters. The ECO
then measured no net over 320 ps, setup +3.0 ps and hold -1.5 ps, and the
wire comparison found one clock net rerouted, so the stage failed. The
central channel holds about 85% of its adjusted tracks with the second
result lane, against 65% before, and the ECO reroutes 481 nets through it.

The own checks of the six-partition unit ran on the flow's top (T55), with
the build's ECO database of the top, since the repeater ECO did not finish:

.. table:: Own checks on T55

   =======================  ======  ====================================================
   Check                    Result  Figures
   =======================  ======  ====================================================
   scan shift, partition    pass    8 chains of 627 and 628 flops
   scan shift, top          pass    52 chains, the top's four of 721 flops
   flat timing              FAIL    func setup +6.0 ps, func hold -5.1 ps (8 endpoints,
                                    out_bwd_ready), shift hold -46.8 ps (fab_rst_n into
                                    u_cdc.u_fab_running_sync.stage1)
   clock hierarchy          FAIL    insertion 592.1 ps, skew 106.9 ps over 100; partition
                                    pins 291.7 ps; top registers 499.7 to 592.1 ps
   floorplan, partition     pass    utilisation 52.8%
   floorplan, top           pass    channels 4.32 and 11.88 um
   =======================  ======  ====================================================

The reset check, the IR share and the Vt census need the top's sign-off
netlist and report of the delivered top and were not run for release 1.2.

The sign-off runs of both tops fail. T55 gave SIGNOFF FAIL with 26 checks
passed, DRC and LVS among them, at 380.7 mW and 199,800 um of wire. T57's
DRC was still running when this record was written, and its four failed
checks had been printed. The failed items are listed below, from the
sign-off reports.

.. table:: Failed sign-off items

   ======  ==========  ========================================================================
   Run     Check       Item
   ======  ==========  ========================================================================
   T55     slack       hold func FF -5.3 ps, ``out_bwd_ready`` to ``out_bwd_valid``, 8 endpoints;
                       hold shift FF -46.8 ps, ``fab_rst_n`` to
                       ``u_cdc.u_fab_running_sync.stage1``
   T55     clocks      port skew func FF 64.9 ps (56.1 ps allowed), 50 of 721 port registers
   T55     rtl         67 of 2,921 registers differ from the RTL (``cfg_loaded``,
                       ``u_cdc.cfg_req_q``, ``u_cdc.cfg_state_q``, ``u_cdc.poisoned_q``)
   T57     slack       setup func SS -36.5 ps, ``scan_lockup_fabric/Q`` to
                       ``u_fifo_fwd.slot_q[1][86]`` SI, one endpoint
   T57     routing     minimum area and corner spacing markers on M2 to M6 (12,274 minimum
                       area on M2), with the note that no wire has a patch
   T57     clocks      port skew func FF 59.6 ps (56.1 ps allowed), 37 of 721 port registers
   T57     rtl         1,362 of 3,080 registers differ or have no partner
   ======  ==========  ========================================================================

The shift hold miss of T55 lies on a synchroniser's D pin, whose hold the
flow's SDC keeps in shift and the repeater ECO's hold buffers used to mend.
The lockup latch path of T57 is timed in func, where the flow's SDC drops
setup on every SI pin. Gate-level simulation of every bench run passes on
both tops' netlists, and equivalence with synthesis passes, so the rtl
failures lie between the RTL as that check reads it and synthesis; they
were not traced further in that build.

The eight-partition unit's own checks run after its top's sign-off, which
had not finished its DRC when this record was written, so they are not
recorded here.

4. Second build
===============

The failures of the first build were traced to their causes in its
reports and databases, and each cause was mended in a commit of its own.
The tops were then built again with ``make`` in the main work tree at
seven threads a level, from the stages that the changes touched. The
partitions' stages found their inputs unchanged: the synthesis of each ran
again on the changed ``flow/lib/synth.tcl`` and wrote the same netlist
byte for byte. The changes and the runs that found them are listed below.

.. table:: Changes of the second build

   ====  ==========  ==================================================  ==========================================
   Row   Found in    Cause                                               Change
   ====  ==========  ==================================================  ==========================================
   42    T55, T57    synthesis recoded the configuration crossing's      the tops keep the RTL's registers: no FSM
                     state one-hot and widened the scheduler's credit    recoding, arrays mapped a word at a time
                     array, so the rtl check could not pair registers    (rtl check 7 of 7 on both synthesised tops,
                                                                         50 s)
   43    T57, T59    chain 3's domain changes were links across the      each latch beside the flop after it, chain
                     die (latch into SI: -36.5 ps; flop into the core    3 with the westernmost core flops
                     latch: -22.8 ps after the tree)
   44    T55, T57    the west strip's ten delay buffers shrink more      every register region fed from the
                     than wire from SS to FF: port registers 52 ps       trunk's end
                     ahead of the mean at FF
   45    T55, T60    the core latch's falling edge at 592.1 ps; hung a   the core latch on the net ahead of its
                     level up, the fabric latch's clock pin at 60.5 ps   leaf, the fabric latch on its leaf
                     of slew at TT
   46    T57         the finish's second round wrote a database          one round a session, each saved before
                     without the router's patches                        extraction
   47    T55, T56    no finishing ECO and no transition limit in the     the six-partition flow sets the limit and
                     six-partition flow; the repeater ECO stopped        ends with the finishing ECO
   48    T60         nine hold cells ahead of the synchroniser pin:      the shift hold cell goes on the test
                     functional crossing -13.5 ps (flat timing)          bypass's own pin
   49    T60, T61    stale path objects stopped the finish (assertion)   the tops' finish and swaps read every
                     and the threshold swaps (segmentation fault)        path as names before the first edit
   ====  ==========  ==================================================  ==========================================

The row numbers are those of the design review, section 8.

4.1 Runs of the second build
----------------------------

The tops of the second build are runs T58 to T63 (run register). T58 and
T59 were stopped for the chain 3 change. T60 is the six-partition top
through its sign-off, which failed on one clock pin (the fabric lockup
latch, 60.5 ps at TT). T61 is the eight-partition top through its finish,
stopped for the lockup latches' clock change. T62 and T63 are the release
build, both from their tree stage at commit 4c3feb6. T63 was finished at
commit 6a15dc1. T62's finish ran three times on its ECO database: at
4c3feb6 (sign-off FAIL, the fabric latch's clock pin at 66.7 ps at TT), at
6a15dc1 (sign-off FAIL, three pins of one leaf at up to 60.8 ps at TT
behind a BUFx24) and at 4a3870f, which splits that leaf. Later commits
change documents only. The finish of 4a3870f takes the same decisions on
T63's database as that of 6a15dc1, since no clock net there needed a split.

4.2 Results of the release build
--------------------------------

.. table:: Release build

   ====================================  ==================  ==================  ==================
   Figure                                P33 / P34           T62 (fcu_top)       T63 (fcu8_top)
   ====================================  ==================  ==================  ==================
   sign-off                              PASS / PASS         PASS, 29 checks     PASS, 29 checks
   setup at SS, sign-off (ps)            +6.0 / +15.4        +20.0               +8.8
   hold at FF, sign-off (ps)             +3.2 / +11.8        +7.4                +6.7
   port register skew at FF (ps)         n/a                 24.7                24.8
   worst clock pin slew at TT (ps)       n/a                 59.4                45.6
   worst pin slew at SS (ps)             n/a                 270.4               270.2
   power, sign-off (mW)                  62.4 / 62.3         380.8               505.5
   wire length (um)                      298,713 / 293,129   207,595             233,682
   routed, flow's report (ps)            -13.3 / +15.4       -20.1 / -12.1       -49.1 / -2.3
   after the ECO stage (ps)              +6.0 / +15.4        +15.2 / +6.0        +10.1 / +7.9
   after the finish, func (ps)           n/a                 +6.1 / +7.3         +8.8 / +9.0
   ====================================  ==================  ==================  ==================

The partition rows give setup and hold, the top rows setup over hold.

.. table:: Own checks of the release build

   =======================  ==============================  ==============================
   Check                    T62 (six partitions)            T63 (eight partitions)
   =======================  ==============================  ==============================
   scan shift               pass, 52 chains                 pass, 68 chains
   reset check              FAIL at the top:                pass, partition and top
                            ``out_fwd_valid`` unknown
                            from 15.7 ns in every
                            scenario; partition pass
   flat timing              pass: setup +6.0 ps, hold       FAIL: hold -5.6 ps at FF, 13
                            +7.1 ps in func and shift       paths from the partition scan
                                                            inputs; setup +1.5 ps
   clock hierarchy          pass: insertion 578.9 ps,       FAIL: insertion 611.0 ps (the
                            skew 90.6 ps; partition pins    core latch's falling edge),
                            298.8 ps (report only)          skew 95.9 ps; partition pins
                                                            342.2 ps; partition mean leaf
                                                            230.2 ps, register skew 33.7 ps
   IR share                 pass, VDD 1.777%, VSS 2.090%    pass, VDD 1.741%, VSS 1.750%
   floorplan                pass, partition and top         pass, partition and top
   Vt census                pass, no SLVT cell              pass, no SLVT cell
   =======================  ==============================  ==============================

The six-partition top's reset check fails the same way on its synthesised
netlist and on a netlist synthesised without this release's options
(``out_bwd_valid`` unknown too there), and the RTL passes it, so the unknown
comes from the gate-level netlist as synthesised, not from the layout:
either a register without reset that the RTL reads optimistically, or the
netlist's own pessimism. It was not traced; the first build's reset check
was not run.

The eight-partition unit's partition checks read the netlist of run P34's
sign-off run (``build/signoff/early_p34``), since the folder of the default
name holds no finished run. The first attempt of
the reset check, the IR share and the partition's Vt census failed for
that missing file alone and were run again on P34's netlist and report.

5. Third build
==============

The third build carries two changes of the RTL and four of the top
finish. Each RTL change has a test that fails without it. Only the tops
were laid out again: the partitions' RTL did not change, and every
partition stage found its inputs unchanged.

.. table:: Changes of the third build

   ====  ==========  ==================================================  ==========================================
   Row   Found in    Cause                                               Change
   ====  ==========  ==================================================  ==========================================
   50    top bench   the count of lost marks saturated at three, so a    the scheduler holds the input port of the
                     fourth mark lost on one stream paired every later   stream ahead at three lost marks
                     frame one apart
   51    T62         the merge's lane select had no reset, and the       the lane select has a reset
                     netlist's FIFO write enable was unknown with it
   52    T63         the core lockup latch, behind the finish's clock    the buffer's input one level up the tree
                     buffer, was the latest core sink (611.0 ps)
   53    T63         flat hold -5.6 ps from the partition scan inputs,   shift hold mended to 35 ps at the
                     where the partition's view read +13.0 ps            partition scan input pins
   54    T65         the finish's detailed route stopped on DRT-1231     the eight-partition finish routes every
                     at a net that no edit touched, and the routes       signal wire again at the start of round 1
                     after the stop in the same session ended on 403
                     markers
   55    T65         that full route left functional setup at -9.5 ps    round 2 of the eight-partition finish
                     at sign-off                                         swaps paths under 20 ps at SS to LVT
   ====  ==========  ==================================================  ==========================================

The row numbers are those of the design review, section 8. The tests of
rows 50 and 51 and what they gave before each change are listed below.

.. table:: RTL changes of the third build and their tests

   ===  ====================  ==================================================================
   Row  Test                  Before the change
   ===  ====================  ==================================================================
   50   top core_reset,       "frames after four resets between the marks: output beats 32/28
        scenario mark_count   of 32 after 10000 cycles", out_fwd frames 4 to 7 against out_bwd
                              frames 3 to 6, both units; with the ready check of the change,
                              "input ready 1/1 at edge 9 ... expected 0/1"
   51   reset check of the    core, fabric and both FAIL, ``out_fwd_valid`` unknown from
        synthesised           15.708 ns, traced through ``u_fifo_fwd.count_q``, ``free_fwd`` and
        six-partition top     ``u_merge.lane``
   ===  ====================  ==================================================================

The sign-off mutants check of run T64 ran on the bench of commit 6a90f39
and left one survivor in the new logic: ``u_scheduler.bwd_hold`` stuck at
zero. The bench now repeats the scenario with ``in_bwd`` ahead (commit
51b0dd6), and that mutant, applied to a scratch copy of the RTL, fails
the ``core_reset`` run.

5.1 Runs of the third build
---------------------------

The tops are runs T64 (six partitions) and T65 (eight partitions), built
by ``make`` in the main work tree at seven threads a level from commit
6a90f39, all stages from synthesis. T64 ran through in one go. T65's
stages up to its ECO ran once, and its finish ran six times on its ECO
database, as listed below.

.. table:: Finish of run T65

   =======  ==========================================================================
   Commit   First round of the finish
   =======  ==========================================================================
   6a90f39  stopped 70% into detailed routing with DRT-1231 at the scan enable pin of
            ``u_fifo_fwd.slot_q[0][116]``, a net that no edit touched
   961eb21  the same stop, then the retry's lookup of the pin's instance failed
   b03138b  the same stop; the retry with that net rerouted ended on 403 markers (190
            shorts), and its sign-off was stopped
   ef2c1bd  the same stop; the retry with every signal wire rerouted in the same
            session ended on the same 403 markers, stopped in round 2
   8261f72  every signal wire routed again from the start of the session: 0 markers;
            sign-off failed on functional setup, -9.5 ps at SS (8 endpoints from
            ``out_bwd_ready``), and was stopped
   595350a  as 8261f72, and round 2 swaps the paths under 20 ps at SS to LVT
   =======  ==========================================================================

The markers stood on the nets that the finish's repeaters split in the
central channel, on the fabric clock's leaf beside the west edge, and on the
hold cells at the scan ports, so they were not the work of one edit. The
ECO stage's full route of the same layout, in a session of its own, ended
clean, and so did the full route that starts the session. Both tops were
signed off with ``signoff run signoff/LEVEL.toml --record``, and the own
checks of ``scripts/signoff_all.sh`` ran on the same databases. The
partitions' figures are those of runs P33 and P34. T64's finish ran at
commit 6a90f39. The six-partition finish of later commits differs only
where a route stops or leaves markers, which T64's did not. A rebuild of
T64's finish at a later commit was not run. Both levels of the
six-partition unit were also signed off with ``--release``.

5.2 Results of the third build
------------------------------

.. table:: Third build

   ====================================  ==================  ==================  ==================
   Figure                                P33 / P34           T64 (fcu_top)       T65 (fcu8_top)
   ====================================  ==================  ==================  ==================
   sign-off                              PASS / PASS         PASS, 29 checks     PASS, 29 checks
   setup at SS, sign-off (ps)            +6.0 / +15.4        +4.3                +8.0
   hold at FF, sign-off (ps)             +3.2 / +11.8        +9.7                +6.4
   port register skew at FF (ps)         n/a                 35.5                21.9
   worst clock pin slew at TT (ps)       n/a                 56.9                47.5
   worst pin slew at SS (ps)             n/a                 255.5               248.3
   power, sign-off (mW)                  62.4 / 62.3         380.9               505.6
   wire length (um)                      298,713 / 293,129   207,412             234,885
   routed, flow's report (ps)            -13.3 / +15.4       -26.7 / -2.6        -45.1 / -4.1
   after the ECO stage (ps)              +6.0 / +15.4        +11.1 / +8.8        +11.3 / +7.5
   after the finish, func (ps)           n/a                 +11.0 / +10.6       +11.7 / +10.0
   ====================================  ==================  ==================  ==================

The partition rows give setup and hold, the top rows setup over hold.

.. table:: Own checks of the third build

   =======================  ==============================  ==============================
   Check                    T64 (six partitions)            T65 (eight partitions)
   =======================  ==============================  ==============================
   scan shift               pass, 52 chains                 pass, 68 chains
   reset check              pass, partition and top         pass, partition and top
   flat timing              pass: setup +4.3 ps, hold       pass: setup +7.8 ps, hold
                            +7.1 ps in func and shift       +6.4 ps in func and shift
   clock hierarchy          pass: insertion 556.2 ps,       FAIL: insertion 609.3 ps (a
                            skew 84.1 ps; partition pins    partition register), skew 80.8
                            278.8 ps (report only)          ps; partition pins 359.2 ps;
                                                            partition mean leaf 230.1 ps,
                                                            register skew 33.7 ps
   IR share                 pass, VDD 1.777%, VSS 2.090%    pass, VDD 1.741%, VSS 1.750%
   floorplan                pass, partition and top         pass, partition and top
   Vt census                pass, no SLVT cell              pass, no SLVT cell
   =======================  ==============================  ==============================

The partition checks read the netlists of runs P33 and P34
(``build/signoff/early_p33`` and ``build/signoff/early_p34``), and the
eight-partition IR share reads P34's sign-off report there, since the
folders of the default names hold no finished run.

6. Fourth build
===============

The fourth build lays out the eight-partition unit again, partition and
top, with changes of the partition's clock tree and of the top's finish.
The RTL, the constraints and the six-partition unit are unchanged.

.. table:: Changes of the fourth build

   ====  ==========  ==================================================  ==========================================
   Row   Found in    Cause                                               Change
   ====  ==========  ==================================================  ==========================================
   56    T65, P34    every partition leaf passed two BUFx24 in a row,    the region drivers leave once the tree
                     and the banks' buffers on the channel roots made    is built; the bank buffers get a BUFx24
                     the west channel's north branches the latest        of their own, fed from the root
   57    P35         routed, the earliest band leaves came out 30.2 ps   the partition's ECO stage puts leaf
                     before the latest register                          buffers more than 27 ps early on RVT
   --    T67         the partition pins spread over 15.2 ps after the    round 3 of the finish puts early pins'
                     route stage (36 against 24 ps on the two branch     trunk buffers below the split on RVT
                     nets from the split)
   --    T67         sign-off setup -27.6 ps from out_bwd_ready (64      round 3 gives the far half of such a
                     loads of one buffer at 240 ps of slew) and clock    net's loads a copy of its driver, and
                     pin slew 69.8 ps at TT behind round 1's split of    each clock pin over 62 ps at SS a
                     a 125 um leaf                                       buffer of its own
   ====  ==========  ==================================================  ==========================================

The row numbers are those of the design review, section 8; the finish's
changes follow from runs of this build and have no row. The traces behind
rows 56 and 57 and the partition pins are in the record of the
eight-partition unit's clock trees, sections 5 and 6.

6.1 Runs of the fourth build
----------------------------

The partition P35 and the top T67 were built by ``make fcu8`` in the main
work tree at seven threads a level. P35's tree stage ran at the
tree change (commit b8bea35), its ECO stage with the leaf swaps, and the
top T66 was stopped in placement when the leaf swaps came in, since they
change the partition's views. T67 ran from synthesis on P35's views. Its
finish ran twice on its ECO database: at commit 5070f9d, whose round 3
levelled the partition pins alone, sign-off failed on setup (-27.6 ps) and
on clock pin slew (69.8 ps at TT), and was stopped after those checks; at
commit 0f39fe6 round 3 also makes the mends of the last row above. P35 and
T67 were signed off with ``signoff run signoff/LEVEL.toml --record``.
T67's sign-off had passed every check up to lvs when its machine was
replaced and the build folder was lost with it, before drc and the verdict.

Every stage of both units was then run again on the new machine from an
empty build folder, at commit 0f39fe6: ``make abstract-partition`` at six
threads, as P33 was built, ``make abstract-fcu8-partition`` at seven, and
``make final-top`` and ``make fcu8`` at seven. The partitions came out byte
for byte as P33 and P35: their LEF and both Liberty views have the sha256
sums of the hand-off manifests. So did the tops T64 and T67: every file
of both hand-offs (``make handoff-views`` and ``make handoff-fcu8-views``)
but the GDS and the SPEF, whose headers carry the date, has the sum of the
earlier manifest, netlists, LEF, Liberty and SDC included. All four levels were signed
off with ``signoff run signoff/LEVEL.toml --record``, and the own checks of
``scripts/signoff_all.sh`` ran by hand on the same databases.

6.2 Results of the fourth build
-------------------------------

Each level's sign-off and own checks on the rebuilt databases gave the
figures below. P33 and T64 repeat the third build's figures to the last
digit (section 5), and P35 those of its sign-off before the machine was
replaced. Sign-off timing is setup at SS and hold at FF in ``func`` and
``shift``; the clock figures are the clock hierarchy check's, at SS with 5%
OCV.

.. table:: Results of the rebuild

   ===========================================  ===================  ===================  ===================
   Figure                                       P33 and T64          P35 and T67          P35 and T68
   ===========================================  ===================  ===================  ===================
   partition sign-off                           PASS, 28 checks      PASS, 28 checks      (P35)
   partition setup, hold                        +6.0, +3.2 ps        +13.0, +16.7 ps      (P35)
   top sign-off                                 PASS, 29 checks      PASS, 29 checks      FAIL: routing,
                                                                                          drc, lvs
   top setup, hold                              +4.3, +9.7 ps        +7.0, +8.0 ps        +7.0, +8.0 ps
   port register skew at FF                     35.5 ps              23.0 ps              23.0 ps
   worst clock pin slew at TT                   56.9 ps              48.2 ps              48.2 ps
   top power                                    380.9 mW             504.7 mW             504.7 mW
   flat setup at SS, func                       +4.3 ps              **-11.1 ps**         +7.0 ps
   flat hold at FF, func and shift              +7.1 ps              +8.0 ps              +8.0 ps
   insertion, skew through both levels          556.2, 84.1 ps       580.7, 65.8 ps       580.7, 65.8 ps
   partition pins                               278.8 ps             **351.4 to 357.2     **351.4 to 357.2
                                                                     ps** (320 allowed)   ps**
   partition mean leaf, register skew           report only          207.6, 26.8 ps       207.6, 26.8 ps
   IR drop VDD, VSS (both levels)               1.777, 2.090%        1.755, 1.738%        1.755, 1.738%
   scan shift, reset, floorplan, Vt census      pass                 pass                 pass
   ===========================================  ===================  ===================  ===================

T67 gives SIGNOFF PASS, but flat timing through both levels failed on four
configuration paths, from the top's ``cfg_alpha[2]`` and ``cfg_beta[8]``
registers into partitions 3 and 7, at -11.1 and -7.8 ps, where sign-off,
which reads the partition's views, gave +35.8 and +47.3 ps at the same
partition pins. The paths cross the die on repeater chains of BUFx2 to
BUFx5 that arrive with 121 ps of slew at the partition pin, and the
partition's views hold one setup value for each input, with no table over
the input's slew, while the partition puts three hold buffers behind the
pin. P35's tree is 22.5 ps faster behind its pin on the mean than P34's
(207.6 against 230.1 ps), so paths from the top into the partition are
captured earlier; which path set T65's flat setup of +7.8 ps was not
recorded. Round 3 of
the finish now puts every RVT cell of the top on a path into a partition
input under 60 ps of setup slack at SS on its LVT twin (commit 68b3001).
On a copy of T67's finished database it swapped 14 cells, and flat timing
read setup +7.0 ps and hold +8.0 ps in ``func``. The top was finished again
from T67's ECO database at that commit, as run T68.

T68's own checks pass but for the pending partition pins: flat setup is
+7.0 ps, on a path inside the top, and the second worst flat endpoint is
``cfg_low_weight[6]`` into partition 7 at +7.1 ps, whose view slack at SS
is 72.1 ps. The views and flat timing differ there by 65.0 ps, more than
the 60 ps margin, which this path did not need. T68's sign-off failed on
routing, drc and lvs: round 3 made the swaps after its extraction and then
saved the database again, and extraction drops the router's patches from
the database in memory, which round 3's own header warns of. Sign-off
found 16,932 routing markers (13,374 of them minimum area on M2) and three
wires missing from the GDS. The swaps now come right after the partition
pins are levelled, on round 2's extraction, before the one save (commit
d439c6f), and the finish ran again from T67's ECO database as run T69.
T69 gives SIGNOFF PASS with 29 checks (setup +7.0 ps, hold +8.0 ps, no
routing marker, 0 DRC violations), and its own checks give the figures of
T68's column above, the pending partition pins included. Its hand-off
(``make handoff-fcu8-views``) read every file back.

The partition pins stay over their 320 ps budget, which is the pending item
of the specification (section 7). Round 3 levelled them from a spread of
15.2 ps to 5.8 ps, and the partition tree of P35 brought the latest
register through both levels from 609.3 ps (run T65) to 580.7 ps.

6.3 The eight-partition top laid out again (runs T70 to T73)
------------------------------------------------------------

Run T69's partition clock pins read 351.4 to 357.2 ps, later than the
331.1 ps at which release 2.0 listed them. Traced on T69's databases, the
trunk's wires had left the layers it was planned on: the first trunk net
ran on M5 and 79 um of the west split net on M4 at the channel's edge, and
the finish's levelling then slowed the east half to the west one's pins
(Eight-partition unit clock trees, section 7). The top was laid out again
from its tree stage on the same partition P35: the tree stage routes the
trunk, split and branch nets alone on M7 and M6 (commit 3549c08), round 1
of the finish puts keep-out bands on M6 beside the trunk's runs, and round
3 routes signal nets with a load over 300 ps at SS again on M7 and M6,
in a session of its own ahead of a second round 3 (commits d19a233 and
c43409e). T72 is that build; T70, T71 and T73 are the trials named in the
run register.

.. table:: Eight-partition top, T69 and T72

   ===========================================  ===================  ===================
   Figure                                       T69                  T72
   ===========================================  ===================  ===================
   top sign-off                                 PASS, 29 checks      PASS, 29 checks
   top setup, hold                              +7.0, +8.0 ps        +1.6, +7.0 ps
   port register skew at FF                     23.0 ps              25.6 ps
   worst clock pin slew at TT                   48.2 ps              48.9 ps
   top power                                    504.7 mW             504.7 mW
   flat setup at SS, hold at FF, func           +7.0, +8.0 ps        +1.6, +7.0 ps
   insertion, skew through both levels          580.7, 65.8 ps       573.7, 75.8 ps
   partition pins                               **351.4 to 357.2     **335.1 to 337.1
                                                ps**                 ps**
   IR drop VDD, VSS (both levels)               1.755, 1.738%        1.755, 1.738%
   scan shift, reset, floorplan, Vt census      pass                 pass
   top registers, after the mean leaf           within               **9.0 ps after**
   ===========================================  ===================  ===================

T72 gives SIGNOFF PASS, and every own check passes on it but the clock
hierarchy check, which fails on two figures. The partition pins stay over
their 320 ps share and over the 331.1 ps of release 2.0, though 20.1 ps
earlier than in T69. The top's registers, levelled in the tree stage on
an M6 estimate of the trunk that now reads the pins 13 ps late, lie 9.0 ps
after the partitions' mean leaf, a balance that T69 met. Flat setup is
+1.6 ps, on ``out_bwd_ready`` into the ``out_bwd`` output registers. The
hand-off (``make handoff-fcu8-views`` on P35 and T72) read every file
back.

7. Open items
=============

Both levels of both units give SIGNOFF PASS in the rebuild (runs P33, T64,
P35 and T72). Release 1.2 is closed: its own checks pass, both levels
passed the release bars in the third build, and its hand-off was read
back. Release 2.1 gives SIGNOFF PASS at both levels (runs P35 and T72),
its own checks pass but for the clock hierarchy check (the pending
partition clock pins and the top registers' balance), and its hand-off was
read back. The open items are listed below.

- The eight-partition unit's partition clock pins: 337.1 ps at SS
  against 320 ps (run T72, spread 2.0 ps; 357.2 ps in run T69, 331.1 ps
  in release 2.0), pending in ``signoff/pending``. The trunk runs straight
  on M7 and M6; the rest is the capacitance that the channel's other wires
  add to it (Eight-partition unit clock trees, section 7).
- The eight-partition top's registers lay 9.0 ps after the partitions'
  mean leaf in run T72, levelled on an M6 estimate of the trunk that reads
  the routed pins 13 ps late; round 3 of the finish now levels them on the
  routed extraction, and run T81 reads their mean at 535.2 ps, between the
  partitions' earliest and mean leaves (Eight-partition unit clock trees,
  section 8).
- The tops' flops exceed the plan's 90% of the chain budget: 2,890 at
  synthesis in the six-partition top and 3,053 in the eight-partition top,
  against 2,880. Chain 3 therefore carries core flops between two lockup
  latches.
- The partition's timing views hold one setup and one hold value for each
  input, with no table over the input's slew, so sign-off at the top reads
  paths into the partitions better than flat timing does: by 46.9 ps on
  run T67's worst configuration path and by 65.0 ps on run T69's
  ``cfg_low_weight[6]`` path into partition 7. The eight-partition finish
  keeps 60 ps of view slack at the partition inputs, which is less than
  the larger gap; flat setup was +7.0 ps in run T69, where the second
  worst flat endpoint was that path at +7.1 ps, and is +1.6 ps in run T72,
  on ``out_bwd_ready`` into the ``out_bwd`` output registers. The
  six-partition finish has no such margin, and its flat setup is +4.3 ps
  (run T64).
- The partition's own hold is 3.2 ps at FF (run P33), below the 4 to 6 ps
  of margin that flat timing was expected to take. Flat timing through both
  levels reads the partition scan inputs up to 18.6 ps worse than the
  partition's view (run T63), so the finish keeps 35 ps of shift hold at
  those pins; flat hold is +7.1 ps at FF in the six-partition unit (run
  T64) and +7.0 ps in the eight-partition unit (run T72).
- The six-partition top's clock nets below the trunk carry no spacing rule;
  the eight-partition flow has one.
- The procedures of ``flow/lib/eco_edits.tcl`` read the timer's path objects
  after their first edit, which stopped the tops' finish and threshold
  swaps (design review, row 49). The tops use corrected copies
  (``flow/lib/eco_swaps.tcl``, ``flow/fcu_top/finish.tcl``); the library file
  is an input of the partitions' signed-off ECO stages and was left as it
  stands, where it ran to the end (runs P33 and P35).
- Code that repeats: the two tops' clock stage scripts (``flow/fcu_top/cts.tcl``
  and ``flow/fcu8_top/cts.tcl``), the tops' threshold-swap session and the
  library's (``flow/fcu_top/eco_vt.tcl``, ``flow/lib/eco_vt.tcl``), the swap
  procedures (``flow/lib/eco_swaps.tcl``, ``flow/lib/eco_edits.tcl``), and the
  eight-partition finish's round 3 (``flow/fcu8_top/finish_trunk.tcl``),
  whose buffer, legalisation and routing steps repeat those of
  ``flow/fcu_top/finish.tcl``, ``flow/fcu_top/eco.tcl`` and ``flow/lib/route.tcl``
  and whose input-path swaps repeat the loop of ``vt_swap_setup`` in
  ``flow/lib/eco_swaps.tcl``, as ``duplicates --change`` lists them. The
  library copies are inputs of the partitions' signed-off stages, and
  ``eco_swaps.tcl`` of the tops' signed-off ECO stages.
- The finish mends the clock pin of the fabric lockup latch as an ECO on
  the routed database (a clock buffer beside it in both tops), since the
  tree stage places the latches away from their own clock's leaves.
- The full route that a finish runs after a stopped route, in the same
  session, is no remedy: in run T65 it ended on the same 403 markers as the
  incremental retry. Only a full route at the start of a session routed
  clean, which the eight-partition finish runs in round 1; the
  six-partition finish, whose routes did not stop in run T64, does not.
- The mutants check of runs T69 and T72 leaves four survivors at the
  eight-partition top; mutant 31, of the kind of the six-partition top's
  survivor 28, was not probed at eight partitions (Surviving mutants,
  section 2.1).
- A stream-error mark that sits in a skid register behind a frame's last
  beat at a core reset is counted as the next frame's mark.
- The second part of the ``short_reset`` run (eight partitions, reset 2,012,
  2,092 and 2,119 cycles after the first beat) did not fail before the
  repair at the bench's clock phase; the configuration change that it
  guards showed only in scratch sweeps.
- A core reset that overlaps a fabric reset shorter than about three
  ``fab_clk`` cycles can still let a status word with cleared bits through
  after the fabric release (found by reasoning, not by a run).
- The bench counts the workload's passes from the specification's rule for
  each stripe row, since it sees only the ports.
