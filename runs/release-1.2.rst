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

3. Build
========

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

4. Results
==========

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
were not traced further in this session.

The eight-partition unit's own checks run after its top's sign-off, which
had not finished its DRC when this record was written, so they are not
recorded here.

5. Open items
=============

Releases 1.2 and 2.1 are not closed. Both partitions give SIGNOFF PASS,
and both tops give SIGNOFF FAIL (section 4), and the six-partition unit's
repeater ECO stopped. Each open item below has its cause where it was
read.

- The repeater ECO on the new layout (run T56), with the central channel
  at about 85% of its adjusted tracks.
- Hold in func and shift, port register skew and the rtl comparison at
  the six-partition top (T55).
- The lockup latch path, the finishing stage's routing patches, port
  register skew and the rtl comparison at the eight-partition top (T57).
- The own checks of the six-partition unit on T55: clock skew 106.9 ps
  through both levels, flat hold -5.1 ps in func and -46.8 ps in shift.
  The reset check, the IR share and the Vt census were not run.
- The top's flops exceed the plan's 90% of the chain budget (2,895 and
  3,058 against 2,880).
- The weaknesses of the repairs that the README lists: a sender that
  restarts both streams after a core reset, a stream-error mark behind a
  frame at a reset, a very short fabric reset overlapping a core reset
  (found by reasoning), and part B of ``short_reset``, which did not fail
  before its repair at the bench's clock phase.
- The top ``--release`` runs were not made.
