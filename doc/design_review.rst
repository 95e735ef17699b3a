=========================================
Montbard-FCU design review
=========================================

1. Review of the plan
=====================

The plan of the unit, which is now its specification, was reviewed against the
requirements before design work. Every finding was shown with a failing case,
and every fix below has been made in the specification. The findings are
listed below with the bench run or layout run that covers each one. Partition
runs belong to the partition testbench and top runs to the top testbench.

The status column gives the state of the covering run. Bench runs are judged
by the sign-off bench check of the sign-off runs P15 and T13 (commit
e9f1026), in which every partition run and every top run passes. Layout rows
name the run of the run register that judged them. A layout run or check
that has not been made is marked not run yet.

.. table:: Findings of the plan review

   +-----+------------------------------------+----------+--------------------------------+--------------------+-------------+
   | No. | Failing case                       | Severity | Fix                            | Covered by         | Status      |
   +=====+====================================+==========+================================+====================+=============+
   | 1   | Pass 0 read vectors that the       | serious  | Iteration k moved to row       | partition run      | passes      |
   |     | iterations had already rewritten.  |          | r-13-2k, so slot 0 is first    | upward             |             |
   |     | With iteration 2 on row r-12, a    |          | rewritten on row r-17, below   |                    |             |
   |     | vector with y = -320 read a        |          | the reach of pass 0. 27 rows   |                    |             |
   |     | backward vector smoothed twice,    |          | are resident and five are free |                    |             |
   |     | and at y = -256 the result         |          | for the fill.                  |                    |             |
   |     | depended on the arbitration order. |          |                                |                    |             |
   +-----+------------------------------------+----------+--------------------------------+--------------------+-------------+
   | 2   | A 3x3 of zero weights divided 0 by | serious  | A zero sum copies the vector.  | partition run      | passes      |
   |     | 0, and a fill could not spread     |          | A filled vector of weight 0    | occluded_band      |             |
   |     | more than one vector into an       |          | takes the code k, later        |                    |             |
   |     | occlusion, so iterations 2 to N    |          | iterations count codes below k |                    |             |
   |     | did nothing there.                 |          | at W_FILL, and iteration k     |                    |             |
   |     |                                    |          | ignores code k.                |                    |             |
   +-----+------------------------------------+----------+--------------------------------+--------------------+-------------+
   | 3   | A consistent pan larger than the   | serious  | The out-of-window flag means   | partition run pan  | passes      |
   |     | window (40 pixels a frame) was     |          | unchecked. Such a vector is    |                    |             |
   |     | weighted as occluded, and edge     |          | copied, left out of its        |                    |             |
   |     | columns were averaged with         |          | neighbours' sums and flagged   |                    |             |
   |     | background vectors.                |          | in output bit 29.              |                    |             |
   +-----+------------------------------------+----------+--------------------------------+--------------------+-------------+
   | 4   | The group row was given as 34      | serious  | The beat count is stated and   | every top run      | passes      |
   |     | beats, but 128 core and 16 halo    |          | the scheduler derives its      |                    |             |
   |     | columns make 144 columns in 36     |          | counts from NUM_PARTITIONS. A  |                    |             |
   |     | beats. A scheduler built for 34    |          | full group row is 28 beats     |                    |             |
   |     | would deal every later row two     |          | (112 columns) for the six      |                    |             |
   |     | beats out of step.                 |          | partitions built, and 36 beats |                    |             |
   |     |                                    |          | for eight as the review        |                    |             |
   |     |                                    |          | computed.                      |                    |             |
   +-----+------------------------------------+----------+--------------------------------+--------------------+-------------+
   | 5   | The streams carried no frame mark, | serious  | Bit 28 of slot 0 marks the     | top run core_reset | passes      |
   |     | so after a core reset in mid-frame |          | first beat of a frame on input |                    |             |
   |     | the scheduler took a mid-frame     |          | and output. After a core reset |                    |             |
   |     | beat as row 0 and every later      |          | beats are discarded up to the  |                    |             |
   |     | frame was out of step.             |          | mark and counted.              |                    |             |
   +-----+------------------------------------+----------+--------------------------------+--------------------+-------------+
   | 6   | An AHB-Lite write in the first     | serious  | The address phase is captured  | top run fab_reset  | passes      |
   |     | cycle after fab_rst_n rose was     |          | during the release and         |                    |             |
   |     | lost, and a fabric reset during    |          | fab_hreadyout is low in the    |                    |             |
   |     | the configuration transfer could   |          | data phase until the release.  |                    |             |
   |     | leave the core with a mix of old   |          | The core discards a transfer   |                    |             |
   |     | and reset values.                  |          | that overlaps a fabric reset   |                    |             |
   |     |                                    |          | and starts no frame.           |                    |             |
   +-----+------------------------------------+----------+--------------------------------+--------------------+-------------+
   | 7   | Top scan chains stitched by        | serious  | A chain changes domain only    | scan shift         | passes, T13 |
   |     | placement ran from fabric flops    |          | through a DLLx1 lockup latch,  | simulation,        |             |
   |     | (clock about 100 ps) to core flops |          | and the shift constraints time | shift-mode timing  |             |
   |     | (about 560 ps), a hold violation   |          | both clocks as one test        |                    |             |
   |     | of about 0.4 ns in shift or an     |          | source.                        |                    |             |
   |     | untimed link.                      |          |                                |                    |             |
   +-----+------------------------------------+----------+--------------------------------+--------------------+-------------+
   | 8   | Rows before the first or after the | minor    | Rows outside the stripe are    | partition run      | passes      |
   |     | last row of a stripe held another  |          | out of frame, from the row     | edges, top run     |             |
   |     | stripe's data, which the warp and  |          | marks of the fill.             | edge_frame         |             |
   |     | the 3x3 used as real vectors.      |          |                                |                    |             |
   +-----+------------------------------------+----------+--------------------------------+--------------------+-------------+
   | 9   | Utilisation of 53% was not         | serious  | Defined as standard-cell area  | floorplan check    | miss, P15   |
   |     | defined. On the base of the        |          | over the core area less the    | script in CI       |             |
   |     | sign-off figure, which counts the  |          | macro footprints, and reported |                    |             |
   |     | macros, the planned partition is   |          | by the floorplan check script. |                    |             |
   |     | at 75%.                            |          |                                |                    |             |
   +-----+------------------------------------+----------+--------------------------------+--------------------+-------------+
   | 10  | The 28 um port band was to hold    | serious  | The mask convolution of each   | density and        | pass, P6    |
   |     | about 20,000 cells (near 95%       |          | field moved into that field's  | congestion maps of |             |
   |     | density) while the field channels  |          | channel. The band height is    | the first placed   |             |
   |     | stood near 15%.                    |          | set from the first synthesis.  | run                |             |
   +-----+------------------------------------+----------+--------------------------------+--------------------+-------------+
   | 11  | 330 + 230 = 560 ps of insertion    | serious  | Nominal budget of (600 - 25) / | first clock-tree   | miss, T13   |
   |     | delay was budgeted without the 5%  |          | 1.05 = 548 ps, split 290 ps    | run, hierarchical  |             |
   |     | late derate and the 25 ps of the   |          | top, 230 ps partition and 28   | insertion and skew |             |
   |     | clock port driver, 613 ps against  |          | ps reserve.                    | script             |             |
   |     | 600 ps.                            |          |                                |                    |             |
   +-----+------------------------------------+----------+--------------------------------+--------------------+-------------+
   | 12  | Buses of two vectors a beat put    | minor    | The buses carry one vector of  | global route of    | passes, T13 |
   |     | about 370 wires along the 12 um    |          | each field a beat (about 40%   | the top, overflow  |             |
   |     | central channel against about 330  |          | busy). With six partitions     |                    |             |
   |     | M4 and M6 tracks.                  |          | this is 212 wires against 324  |                    |             |
   |     |                                    |          | tracks of the 11.88 um         |                    |             |
   |     |                                    |          | channel.                       |                    |             |
   +-----+------------------------------------+----------+--------------------------------+--------------------+-------------+
   | 13  | In pass 0 at full rate the two     | minor    | Every engine access is placed  | partition runs     | passes      |
   |     | banks of the current row parity in |          | on a fixed bank phase, each    | workload and       |             |
   |     | each field are busy every cycle,   |          | write-back on the phase of its | conflict           |             |
   |     | so a write-back that slips breaks  |          | own read, and the fill and     |                    |             |
   |     | the read pairing.                  |          | read-out take the free bank    |                    |             |
   |     |                                    |          | cycles.                        |                    |             |
   +-----+------------------------------------+----------+--------------------------------+--------------------+-------------+


Notes on the layout rows, from run T13. Row 7: the scan shift simulation
passes on all 52 chains of the routed top, and shift-mode timing passes setup
and hold at every corner of its sign-off run; the crossings check of that run
fails because the fabric chain ends on a synchroniser's first stage, which is
a separate miss. Row 11: the clock hierarchy check reads 766.3 ps of
insertion and 144.7 ps of skew at SS through both levels, against 600 and
100 ps. Row 12: the top routed with no overflow and no router marker.

2. Second review
================

A second review found four more faults, listed below in the same form.

.. table:: Findings of the second review

   +-----+------------------------------------+----------+--------------------------------+--------------------+-------------+
   | No. | Failing case                       | Severity | Fix                            | Covered by         | Status      |
   +=====+====================================+==========+================================+====================+=============+
   | 14  | The next frame's configuration was | serious  | A frame starts only after the  | top run cfg_change | passes      |
   |     | loaded while the partitions still  |          | last result of the previous    |                    |             |
   |     | worked on the last rows of the     |          | frame has reached the merge.   |                    |             |
   |     | current frame. A change from N = 6 |          |                                |                    |             |
   |     | to N = 4 between frames dropped    |          |                                |                    |             |
   |     | rows 1055 to 1058 from the output. |          |                                |                    |             |
   +-----+------------------------------------+----------+--------------------------------+--------------------+-------------+
   | 15  | After a core reset in mid-frame    | serious  | Each stream discards           | top runs           | passes      |
   |     | the forward and backward streams   |          | separately up to its own       | core_reset and     |             |
   |     | stayed out of step for good,       |          | start-of-frame beat. A later   | misaligned         |             |
   |     | because beats were discarded in    |          | mark inside a frame sets       |                    |             |
   |     | pairs.                             |          | STREAM_ERROR.                  |                    |             |
   +-----+------------------------------------+----------+--------------------------------+--------------------+-------------+
   | 16  | The IR-drop analysis of the top    | serious  | The IR analysis of the top     | IR check of the    | passes, T13 |
   |     | had no current for the partitions, |          | loads each partition instance  | top                |             |
   |     | since the top is signed off on     |          | with the power of that         |                    |             |
   |     | partition abstracts.               |          | partition's sign-off run,      |                    |             |
   |     |                                    |          | SRAMs included at 2.5 mW each, |                    |             |
   |     |                                    |          | and fails if a partition has   |                    |             |
   |     |                                    |          | no power.                      |                    |             |
   +-----+------------------------------------+----------+--------------------------------+--------------------+-------------+
   | 17  | The beats of a row of a partial    | serious  | A group of S stripes has 4S +  | top run partial    | passes      |
   |     | last group were left open, 20 or   |          | 4 input and 4S output beats a  |                    |             |
   |     | 36.                                |          | row, and the right halo        |                    |             |
   |     |                                    |          | follows the last stripe of the |                    |             |
   |     |                                    |          | group.                         |                    |             |
   +-----+------------------------------------+----------+--------------------------------+--------------------+-------------+


Note on row 16, from run T13: the top's IR check counts each partition with
the 63.4 mW of its own sign-off run and passes at 1.82%, and the IR share
check passes on both rails. Run T16 showed that sign-off's IR check does
not fail when a partition has no power: with no partition run beside the
top, it loaded the partitions at no power and passed at 0.41% of VSS, and
only its levels check failed. The IR share check now fails when the top's
macro power does not hold the six partitions' power, and is seen to fail
on T16's reports. In the release build (run T17) each partition counts at
62.3 mW and the top's drop is 1.677% of VSS.

3. Departures of the design as built
====================================

A departure of the design as built from the plan is listed below in the same
form, with the departure itself as the failing case. The top outline of about
1.5:1 against the target of about 2:1 was a further departure until the
outlines of section 8 were revised to 2.05:1.

.. table:: Departures of the design

   +-----+------------------------------------+----------+--------------------------------+--------------------+-------------+
   | No. | Failing case                       | Severity | Fix                            | Covered by         | Status      |
   +=====+====================================+==========+================================+====================+=============+
   | 18  | The pass-0 pipeline took 14 cycles | serious  | The pipeline takes eight       | pass-0 latency     | passes      |
   |     | from the own read to the weight    |          | cycles, with the own reads of  | assertions in      |             |
   |     | write-back. The requirements fix a |          | a run issued in the column     | every partition    |             |
   |     | warp lookup at nine cycles at      |          | order 0, 1, 2, 3, 5, 4, 7, 6 a | run                |             |
   |     | most, so this was no departure     |          | group of eight so that every   |                    |             |
   |     | that could be accepted, and the    |          | write-back finds its bank      |                    |             |
   |     | row is reopened.                   |          | free.                          |                    |             |
   +-----+------------------------------------+----------+--------------------------------+--------------------+-------------+

4. Review of the closure plan
=============================

The revised plan for closure (the eight-cycle pass-0 pipeline, the new
outlines of both levels and the designed clock structure) was reviewed
against the requirements and those sections of the specification alone. The
findings are listed below in the same form. The specification carries every
fix. Rows 19 to 21 found no fault in the pipeline as built, only in what the
specification left unsaid, and the bank collision assertions now check them
in every partition run.

The status column gives the state in the release build (runs P23 and
T17). Row 26 passes at 575.5 ps of insertion through both levels, and row
27 at 90.3 ps of skew: in the first release build (runs P21 and T15) it
failed at 112.1 ps, since the banks run a tree stage early and the top's
register leaves came out late once routed, and the top's ECO now puts the
late leaves' buffers on LVT. Row 29 passes; it failed by 0.4 ps on one
input register of the top in T15. Row 22 passes in release 1.1 (run P24),
whose bench counts the passes that each step runs.

.. table:: Findings of the review of the closure plan

   +-----+------------------------------------+----------+--------------------------------+--------------------+-------------+
   | No. | Failing case                       | Severity | Fix                            | Covered by         | Status      |
   +=====+====================================+==========+================================+====================+=============+
   | 19  | An iteration run of the next step  | serious  | Stated as built: the first     | every partition    | passes      |
   |     | could issue its first column read  |          | upper read waits five cycles   | run                |             |
   |     | one cycle after the last own read  |          | after the last own read. The   |                    |             |
   |     | of pass 0, when the backward       |          | bank collision assertions      |                    |             |
   |     | field's warp reads still take      |          | check every cycle.             |                    |             |
   |     | every forward bank (cycles T+1 to  |          |                                |                    |             |
   |     | T+3).                              |          |                                |                    |             |
   +-----+------------------------------------+----------+--------------------------------+--------------------+-------------+
   | 20  | With N even, the below-row read of | minor    | Stated as built: the first own | every partition    | passes      |
   |     | the last iteration column and the  |          | read follows the last upper    | run                |             |
   |     | first own read of pass 0 could     |          | read by three cycles.          |                    |             |
   |     | meet on one bank.                  |          |                                |                    |             |
   +-----+------------------------------------+----------+--------------------------------+--------------------+-------------+
   | 21  | The 17 cycles of the iteration     | minor    | Stated: counted from the upper | every partition    | passes      |
   |     | write-back did not say which read  |          | read on phase 1, so the write- | run                |             |
   |     | they count from. Counted from the  |          | back falls on phase 0.         |                    |             |
   |     | below-row read, every write-back   |          |                                |                    |             |
   |     | meets a column read.               |          |                                |                    |             |
   +-----+------------------------------------+----------+--------------------------------+--------------------+-------------+
   | 22  | The workload figure counts the     | minor    | The bench counts only the      | partition run      | passes, P24 |
   |     | passes of the schedule, not the    |          | passes that each step runs on  | workload           |             |
   |     | bank reads made. Steps at the end  |          | a row of the stripe: 464.3     |                    |             |
   |     | of the stripe are credited with    |          | vector passes per 1000 cycles  |                    |             |
   |     | passes they do not run, about 9%   |          | against 425.                   |                    |             |
   |     | too many.                          |          |                                |                    |             |
   +-----+------------------------------------+----------+--------------------------------+--------------------+-------------+
   | 23  | Channel B had to hold 2,221 um^2   | minor    | The partition grows to 166.32  | floorplan check of | passes      |
   |     | against 2,128 um^2 at 53%, and the |          | um, with 2,215 um^2 a channel  | the routed         |             |
   |     | core came out at 53.6%.            |          | at 53% and a planned 53.7%     | partition          |             |
   |     |                                    |          | over the whole core.           |                    |             |
   +-----+------------------------------------+----------+--------------------------------+--------------------+-------------+
   | 24  | The table of cells by region gave  | minor    | The table counts instances     | none               | closed      |
   |     | 54,882 cells against 52,413 in the |          | with taps, and the text says   |                    |             |
   |     | routing report.                    |          | so (2,469 taps).               |                    |             |
   +-----+------------------------------------+----------+--------------------------------+--------------------+-------------+
   | 25  | With the channel repeater halfway  | minor    | Repeaters stand at equal       | top clock report   | passes      |
   |     | along the channel, the first stage |          | spacing along the whole trunk, |                    |             |
   |     | ran 137 um north and 128 um east,  |          | so the second one is about 64  |                    |             |
   |     | about 106 ps with 118 ps of slew.  |          | um into the channel.           |                    |             |
   +-----+------------------------------------+----------+--------------------------------+--------------------+-------------+
   | 26  | From the plan's own study the      | serious  | LVT repeaters on the trunk and | clock hierarchy    | passes      |
   |     | insertion delay came to about 610  |          | LVT root and region drivers in | check              |             |
   |     | ps at SS with derate and the port  |          | the partition, and a partition |                    |             |
   |     | driver, against 600 ps.            |          | tree from four region drivers. |                    |             |
   +-----+------------------------------------+----------+--------------------------------+--------------------+-------------+
   | 27  | Skew under the 5% derate came to   | minor    | Budget of 35 ps inside a       | sign-off clocks    | passes      |
   |     | about 101 ps with 40 ps in the     |          | partition and 25 ps between    | check and clock    |             |
   |     | partition and 30 ps between pins.  |          | pins.                          | hierarchy check    |             |
   +-----+------------------------------------+----------+--------------------------------+--------------------+-------------+
   | 28  | The plan did not say how the top   | minor    | Stated: the partition view     | top clock report   | passes      |
   |     | learns the partition's insertion   |          | carries clock-tree arcs from   |                    |             |
   |     | delay, without which the top       |          | its clock pin.                 |                    |             |
   |     | registers would be balanced to the |          |                                |                    |             |
   |     | partition pins.                    |          |                                |                    |             |
   +-----+------------------------------------+----------+--------------------------------+--------------------+-------------+
   | 29  | The port budgets gave no clock     | minor    | Stated: the budgets follow the | sign-off timing of | passes      |
   |     | latency for the registers outside, |          | mean clock arrival of the      | the top            |             |
   |     | and an ideal clock would miss the  |          | level's registers.             |                    |             |
   |     | out_* budget by about 170 ps.      |          |                                |                    |             |
   +-----+------------------------------------+----------+--------------------------------+--------------------+-------------+
   | 30  | core_clk stands at 1.5 um on the   | minor    | The top's scan outputs start   | top DRC            | passes      |
   |     | south edge and the next pin region |          | at 1.6 um and the fab_* pins   |                    |             |
   |     | started at 1.512 um, one M5 track  |          | at 3.024 um.                   |                    |             |
   |     | away.                              |          |                                |                    |             |
   +-----+------------------------------------+----------+--------------------------------+--------------------+-------------+

5. Findings of the closure
==========================

The faults below were found during closure, by sign-off runs or by tracing a
miss to its cause. They are listed in the same form.

.. table:: Findings of the closure

   +-----+------------------------------------+----------+--------------------------------+--------------------+-------------+
   | No. | Failing case                       | Severity | Fix                            | Covered by         | Status      |
   +=====+====================================+==========+================================+====================+=============+
   | 31  | The scan_mode tree fed the         | serious  | The pins are fed by repeater   | sign-off           | passes, T17 |
   |     | partitions' pins on the die edges  |          | chains along the north band    | electrical check   |             |
   |     | from the central channel. No row   |          | and down the west strip to the | of the top         |             |
   |     | lies between, and routed the net   |          | south band, no link over 80    |                    |             |
   |     | went round the partition on M3:    |          | um.                            |                    |             |
   |     | 0.49 ns at a tree pin (run T15).   |          |                                |                    |             |
   +-----+------------------------------------+----------+--------------------------------+--------------------+-------------+
   | 32  | Threshold swaps made inside the    | serious  | The swaps are a stage of their | sign-off routing   | passes, T17 |
   |     | top's ECO after extraction wrote a |          | own that reads the ECO's       | and DRC checks of  |             |
   |     | database without the router's      |          | database and parasitics and    | the top            |             |
   |     | patches (run T16: 10,304 M2 min-   |          | writes it without extracting.  |                    |             |
   |     | area markers).                     |          |                                |                    |             |
   +-----+------------------------------------+----------+--------------------------------+--------------------+-------------+
   | 33  | The configuration nets from the    | minor    | Release 1.1: an ECO on the     | ECO sign-off,      | passes, T37 |
   |     | top to the far partitions reach    |          | released top puts 184          | electrical check   |             |
   |     | 0.8 ns of transition at SS at the  |          | repeaters along the routes of  |                    |             |
   |     | partition pin, and no check judges |          | the 135 longest nets, one      |                    |             |
   |     | it, since the partition's views    |          | every 100 um, and its own      |                    |             |
   |     | carry no slew limit.               |          | sign-off holds every pin of    |                    |             |
   |     |                                    |          | the top to 320 ps. The flow    |                    |             |
   |     |                                    |          | still sets no limit (Top       |                    |             |
   |     |                                    |          | repeater ECO, section 9).      |                    |             |
   +-----+------------------------------------+----------+--------------------------------+--------------------+-------------+
   | 34  | Hold inside the partition is +3.4  | minor    | Release 1.1: the top's ECO     | flat timing check  | passes,     |
   |     | ps at FF against the 4 to 6 ps     |          | puts a BUFx2 (RVT) in front of |                    | flat hold   |
   |     | asked for flat timing. The worst   |          | each of the 48 partition scan  |                    | +8.0 ps     |
   |     | paths are input ports whose cells  |          | inputs (Top repeater ECO,      |                    | (T37)       |
   |     | are already RVT, and the flow      |          | section 8.2). The partition's  |                    |             |
   |     | reads them 8.6 ps better than      |          | own +3.4 ps stands.            |                    |             |
   |     | sign-off.                          |          |                                |                    |             |
   +-----+------------------------------------+----------+--------------------------------+--------------------+-------------+
   | 35  | The hand-off read-back read the    | minor    | The read-back reads the SPEF   | hand-off read-back | passes, T37 |
   |     | top's hold at FF as 1.2 ps against |          | into each corner: in release   |                    |             |
   |     | sign-off's +7.1 ps. It read the    |          | 1.1.1 it gives the top's hold  |                    |             |
   |     | SPEF once without a corner, which  |          | at FF as 8.0 ps, equal to      |                    |             |
   |     | left the FF corner unannotated by  |          | sign-off's +8.0 ps (6.3        |                    |             |
   |     | it.                                |          | against +6.6 ps in release     |                    |             |
   |     |                                    |          | 1.1).                          |                    |             |
   +-----+------------------------------------+----------+--------------------------------+--------------------+-------------+
   | 36  | The repeater ECO's rerouted nets   | minor    | Flat hold: closed by row 34's  | sign-off clocks    | passes,     |
   |     | run beside the clock tree in the   |          | hold buffers. Clock pin slew:  | check, clock       | T37: clock  |
   |     | central channel and change its     |          | release 1.1.2's ECO keeps the  | hierarchy and flat | pin 57.4 ps |
   |     | coupling. The worst clock pin slew |          | global routes of its changed   | timing checks      | (release    |
   |     | at TT rose from 57.7 to 58.1 ps,   |          | nets 0.6 um clear of every     |                    | 1.0 57.7);  |
   |     | the skew through both levels from  |          | clock wire (Top repeater ECO,  |                    | skew 92.1   |
   |     | 90.3 to 93.6 ps, and flat hold     |          | section 4.5); the tree gains   |                    | ps (limit   |
   |     | fell from +4.6 to +0.5 ps, as the  |          | 1.4 fF instead of 7.5 fF.      |                    | 100) stays  |
   |     | port budgets' reference register   |          | Skew: none; the tree stays     |                    | 1.8 ps      |
   |     | moved.                             |          | frozen.                        |                    | above       |
   |     |                                    |          |                                |                    | release 1.0 |
   +-----+------------------------------------+----------+--------------------------------+--------------------+-------------+

6. Review of the eight-partition unit
=====================================

The review of the plan of the eight-partition unit (specification, section
15) found the faults below, listed in the same form. They keep the numbers
of that review, so a citation names this section with the row, which keeps
them apart from rows 14 and 15 of section 2.

The status column gives the state in the release build (runs P32 and
T45).

.. table:: Findings of the review of the eight-partition unit

   +-----+------------------------------------+----------+--------------------------------+--------------------+-------------+
   | No. | Failing case                       | Severity | Fix                            | Covered by         | Status      |
   +=====+====================================+==========+================================+====================+=============+
   | 14  | The clock budget did not meet 600  | serious  | The top's budget is 320 ps to  | top clock trial    | latest sink |
   |     | ps. The balanced route from the    |          | the partition pins, with the   | (run T38), clock   | 574.8 ps,   |
   |     | corner to the outer partition pins |          | split to the four columns as a | hierarchy check of | skew 68.5   |
   |     | is 682 um, 107 um more than        |          | stage of its own and no branch | every build of the | ps (T45);   |
   |     | release 1.x's 575 um. At release   |          | longer than the repeater       | unit               | partition   |
   |     | 1.x's routed rates the pins arrive |          | spacing. The partition tree is |                    | pins 331.1  |
   |     | at about 315 ps, and with the      |          | capped at 230 ps of mean leaf. |                    | ps, over    |
   |     | partition tree at 254 ps the       |          | The top's registers are set    |                    | 320 ps      |
   |     | latest sink arrives at about 607   |          | between the partitions'        |                    | (pending)   |
   |     | ps.                                |          | earliest and mean leaves, so   |                    |             |
   |     |                                    |          | the latest sink is a partition |                    |             |
   |     |                                    |          | leaf at about 565 ps. A top    |                    |             |
   |     |                                    |          | clock trial runs on views of   |                    |             |
   |     |                                    |          | the square partition's tree    |                    |             |
   |     |                                    |          | stage before the floorplans    |                    |             |
   |     |                                    |          | are fixed.                     |                    |             |
   +-----+------------------------------------+----------+--------------------------------+--------------------+-------------+
   | 15  | Changing the sizing values alone   | minor    | Defines with release 1.x's     | top run regs at    | passes: the |
   |     | gave no working unit. The          |          | values as defaults, passed by  | both sizes, the    | bench and   |
   |     | package's localparams cannot be    |          | each design file and read by   | model's cases of   | model, and  |
   |     | overridden by a design file, the   |          | synthesis. The bench takes its | both sizes, the    | runs P31,   |
   |     | top bench expected the iteration   |          | expectations from the          | release 1.x        | T42 and T43 |
   |     | register to reset and saturate at  |          | parameters, and the model      | rebuild            | equal 1.1.2 |
   |     | 5, and the model fixed six         |          | takes the partition count.     |                    |             |
   |     | partitions, so its committed cases |          | Release 1.x is rebuilt and     |                    |             |
   |     | had 28-beat group rows. Editing    |          | signed off once on the changed |                    |             |
   |     | these files changes the inputs of  |          | files, with figures equal to   |                    |             |
   |     | release 1.x.                       |          | those of release 1.1.2.        |                    |             |
   +-----+------------------------------------+----------+--------------------------------+--------------------+-------------+

Note on row 14, from run T38. On views of the partition's tree stage (run
P27, mean leaf 234.0 ps and skew 20.9 ps on placement estimates) the
partition pins read 349.4 to 350.4 ps on the trunk's M6 estimate, against
the 320 ps that the budget allows routed. Release 1.x's pins read 291 ps on
the same estimate and 269.2 to 274.5 ps routed (run T37). The top's
registers came within 34.8 ps of each other, and setup and hold after the
tree were +8.5 and +4.4 ps. The clock hierarchy check judges the routed
figures at fcu8_top (320 ps and 10 ps for the partition pins, 230 ps and
30 ps for the partition tree), and it has not been run on a build of the
unit.

Note on row 15. The top bench passes all its runs at eight partitions, the
regs run included, and its six-partition runs are unchanged (commit
ee318f5). The model's tests compare the committed cases of both sizes with
the generator and pass, and the six-partition cases are byte-identical to
those before the change (commit afd9a30). The netlists of both release 1.x
levels are byte-identical to those of release 1.1.2 (commit a3c0d38). The
rebuild and sign-off of release 1.x on the changed files is not in the run
register yet.

7. Faults found at the top ports
================================

The faults below were found by driving the top ports of both units, after
both were laid out. Each has a run of the project's benches that fails
without its fix, and each fix holds in both units. The status column gives
the state of the benches at commit c502e80. The layouts of both units were
rebuilt with the repairs: both partitions give SIGNOFF PASS (runs P33 and
P34), and so do both tops of the release build (runs T64 and T65), after
the flow changes of section 8.

.. table:: Faults found at the top ports

   +-----+------------------------------------+----------+--------------------------------+--------------------+-------------+
   | No. | Failing case                       | Severity | Fix                            | Covered by         | Status      |
   +=====+====================================+==========+================================+====================+=============+
   | 37  | Two engine accesses met on one     | serious  | The sequencer counts the eight | partition run      | passes      |
   |     | bank (W 9, H 6, N 3). Step 14 has  |          | cycles of write-backs after    | short_stripes      |             |
   |     | no work, so the iteration of step  |          | the last own read, and a run   |                    |             |
   |     | 15 read row 1 while the pass-0     |          | whose below rows have the      |                    |             |
   |     | write-backs of row 5 were still on |          | pass-0 parity waits for them   |                    |             |
   |     | their way, and read an old word.   |          | (specification 4.6).           |                    |             |
   +-----+------------------------------------+----------+--------------------------------+--------------------+-------------+
   | 38  | A core reset between the two       | serious  | The scheduler counts the marks | top run core_reset | passes      |
   |     | streams' start-of-frame beats      |          | that a reset takes from one    |                    |             |
   |     | paired every later frame one       |          | stream alone, and the other    |                    |             |
   |     | apart (forward B with backward A), |          | stream discards as many        |                    |             |
   |     | with no stream error.              |          | (specification 5.2).           |                    |             |
   +-----+------------------------------------+----------+--------------------------------+--------------------+-------------+
   | 39  | A core reset of one edge hung the  | serious  | The scheduler, fill bus,       | top run            | passes      |
   |     | next frame (W 3, H 8, N 0): the    |          | result bus and merge stay in   | short_reset        |             |
   |     | top left reset before the far      |          | reset until the last column    |                    |             |
   |     | partitions entered it. The shadow  |          | leaves it, and the shadow      |                    |             |
   |     | reset ITER while they still held a |          | enters reset one stage after   |                    |             |
   |     | stripe.                            |          | the last column.               |                    |             |
   +-----+------------------------------------+----------+--------------------------------+--------------------+-------------+
   | 40  | A core reset lost status words in  | minor    | The core side of both          | top run regs       | passes      |
   |     | the crossing: four discarded beats |          | crossings and the merge's      |                    |             |
   |     | counted 0 or 1, and a delivered    |          | out-of-window total are reset  |                    |             |
   |     | frame was not counted in FRAMES.   |          | only while both domains are in |                    |             |
   |     |                                    |          | reset.                         |                    |             |
   +-----+------------------------------------+----------+--------------------------------+--------------------+-------------+
   | 41  | The eight-partition unit ran 418.5 | serious  | Two result lanes (even and odd | top run workload   | passes,     |
   |     | vector passes per 1000 cycles a    |          | partitions). The next          | (W 8, H 300, N 6)  | 458.3 a     |
   |     | partition in full groups, under    |          | partition gets two early       |                    | partition,  |
   |     | 425: the merge granted a           |          | credits and a two-entry queue  |                    | 381.0 for   |
   |     | partition's credits only after the |          | while the current one's        |                    | the unit    |
   |     | previous one's 16th result.        |          | results are on their way.      |                    |             |
   +-----+------------------------------------+----------+--------------------------------+--------------------+-------------+

8. Findings of the rebuild
==========================

The faults below were found when both units were laid out again with the
repairs of section 7: by the sign-off runs of the first build (T55 and
T57), by the project's own checks, by tracing each miss of the second
build's stages to its cause, and by the top bench (row 50). Each fix is a
commit of its own, and the record of releases 1.2 and 2.1 gives the runs.
The status column of rows 42 to 49 gives the second build (runs T62 and
T63), that of rows 50 to 55 the third (runs T64 and T65), and that of
rows 56 to 58 the fourth, in which the eight-partition unit alone was
laid out again (runs P35 and T67 to
T69), and that of row 59 the eight-partition top laid out again from its
tree stage (run T72), and that of row 60 its finish run again (run T81).
Rows 42 to 49 hold in the third and fourth builds too.

.. table:: Findings of the rebuild

   +-----+------------------------------------+----------+--------------------------------+--------------------+-------------+
   | No. | Failing case                       | Severity | Fix                            | Covered by         | Status      |
   +=====+====================================+==========+================================+====================+=============+
   | 42  | Sign-off's rtl comparison left 67  | serious  | The tops are synthesised       | sign-off rtl check | passes, T62 |
   |     | registers unpaired at the          |          | without FSM recoding, and      | of both tops       | and T63     |
   |     | six-partition top and 1,362 at the |          | arrays held in registers are   |                    | (rtl 7 of   |
   |     | eight-partition top (runs T55 and  |          | mapped a word at a time ahead  |                    | 7)          |
   |     | T57). Synthesis had recoded the    |          | of synthesis.                  |                    |             |
   |     | configuration crossing's state     |          |                                |                    |             |
   |     | register one-hot and widened the   |          |                                |                    |             |
   |     | scheduler's eight 4-bit credit     |          |                                |                    |             |
   |     | counts into two 16-bit words, and  |          |                                |                    |             |
   |     | the check pairs registers by name. |          |                                |                    |             |
   +-----+------------------------------------+----------+--------------------------------+--------------------+-------------+
   | 43  | The link from chain 3's fabric     | serious  | Each lockup latch stands       | sign-off slack     | passes, T62 |
   |     | lockup latch into a core flop's    |          | beside the flop after it, and  | check of both tops | and T63     |
   |     | scan input crossed the die, and    |          | chain 3 takes the westernmost  |                    |             |
   |     | functional mode times it against   |          | core flops, beside the fabric  |                    |             |
   |     | one core period: setup -36.5 ps    |          | flops and the scan ports       |                    |             |
   |     | (run T57).                         |          | (specification, section 11).   |                    |             |
   +-----+------------------------------------+----------+--------------------------------+--------------------+-------------+
   | 44  | Port register skew at FF was 64.9  | serious  | Every register region takes    | sign-off clocks    | passes, T62 |
   |     | and 59.6 ps against 56.1 (runs T55 |          | its feed at the trunk's end    | check of both tops | 24.7 ps,    |
   |     | and T57). The west strip, fed from |          | (specification, section 15.4). |                    | T63 24.8 ps |
   |     | the trunk beside it, needed ten    |          |                                |                    |             |
   |     | delay buffers, which shrink more   |          |                                |                    |             |
   |     | than wire from SS to FF.           |          |                                |                    |             |
   +-----+------------------------------------+----------+--------------------------------+--------------------+-------------+
   | 45  | The falling edge of the core       | minor    | The core clock's lockup latch  | clock hierarchy    | sign-off    |
   |     | lockup latch arrived 592.1 ps      |          | hangs on the net ahead of its  | check, sign-off    | passes, T62 |
   |     | after the clock pin, 50 ps after   |          | leaf buffer, and the fabric    | clocks check       | and T63;    |
   |     | the rising edge at its neighbours, |          | clock's stays on its leaf. The |                    | T63         |
   |     | and set the skew through both      |          | finish puts a clock buffer     |                    | insertion   |
   |     | levels to 106.9 ps (run T55).      |          | beside each latch whose clock  |                    | 611.0 ps at |
   |     |                                    |          | pin reads over 62 ps at SS,    |                    | the latch   |
   |     |                                    |          | since the latches stand away   |                    | (own check) |
   |     |                                    |          | from their own clock's leaves  |                    |             |
   |     |                                    |          | (run T60: 60.5 ps of slew at   |                    |             |
   |     |                                    |          | TT a level up; run T62: 66.7   |                    |             |
   |     |                                    |          | ps on the leaf; run T63: 90.0  |                    |             |
   |     |                                    |          | ps at SS).                     |                    |             |
   +-----+------------------------------------+----------+--------------------------------+--------------------+-------------+
   | 46  | The finishing ECO's second round   | serious  | Each round of the finish is a  | sign-off routing   | passes, T62 |
   |     | wrote a database without the       |          | session of its own and saves   | and DRC checks of  | and T63     |
   |     | router's patches, since the first  |          | its database before it         | both tops          |             |
   |     | round's extraction in the same     |          | extracts.                      |                    |             |
   |     | session had dropped them: 12,274   |          |                                |                    |             |
   |     | minimum-area markers on M2 (run    |          |                                |                    |             |
   |     | T57).                              |          |                                |                    |             |
   +-----+------------------------------------+----------+--------------------------------+--------------------+-------------+
   | 47  | The six-partition top's shift hold | serious  | The six-partition flow sets    | sign-off slack and | passes, T62 |
   |     | missed by 46.8 ps at a             |          | the 320 ps transition limit in | electrical checks  |             |
   |     | synchroniser pin reached through   |          | its SDC and sign-off and ends  | of the             |             |
   |     | the reset bypass (run T55), and    |          | with the finishing ECO of the  | six-partition top  |             |
   |     | its slow nets into the partitions  |          | eight-partition flow. The      |                    |             |
   |     | needed the repeater ECO, which     |          | repeater ECO stays in eco/,    |                    |             |
   |     | stopped on the new layout (run     |          | outside the build.             |                    |             |
   |     | T56).                              |          |                                |                    |             |
   +-----+------------------------------------+----------+--------------------------------+--------------------+-------------+
   | 48  | Nine hold cells that the finish    | serious  | A shift hold cell goes ahead   | flat timing check, | passes, T62 |
   |     | put ahead of that synchroniser pin |          | of the last pin of the hold    | sign-off slack     | (flat setup |
   |     | took its functional crossing to    |          | path that functional mode does | check              | +6.0 ps)    |
   |     | -13.5 ps of setup against its      |          | not reach, here the bypass     |                    |             |
   |     | 1,122 ps bound (run T60, flat      |          | gate's input.                  |                    |             |
   |     | timing).                           |          |                                |                    |             |
   +-----+------------------------------------+----------+--------------------------------+--------------------+-------------+
   | 49  | Procedures that edit the netlist   | serious  | The tops' finish and threshold | the tops' ECO and  | ran to the  |
   |     | read the timer's path objects      |          | swaps take every path's pins   | finish stages      | end, T62    |
   |     | after their first edit. The finish |          | or instances as names before   |                    | and T63     |
   |     | stopped with an assertion after    |          | the first edit. The library's  |                    |             |
   |     | four hold cells (run T60), and the |          | procedures in eco_edits.tcl    |                    |             |
   |     | eight-partition top's threshold    |          | stay as they are, since they   |                    |             |
   |     | swaps with a segmentation fault    |          | are inputs of the partitions'  |                    |             |
   |     | (run T61 before its restart).      |          | signed-off ECO stages, where   |                    |             |
   |     |                                    |          | they ran to the end.           |                    |             |
   +-----+------------------------------------+----------+--------------------------------+--------------------+-------------+
   | 50  | Four core resets, each after one   | serious  | At three lost marks the        | top run core_reset | passes      |
   |     | stream had taken the start-of-     |          | scheduler holds the input port |                    |             |
   |     | frame beat of the next frame (W 1, |          | of the stream that is ahead    |                    |             |
   |     | H 1): the count of lost marks      |          | until the other stream has     |                    |             |
   |     | stopped at three, and every later  |          | discarded one (specification   |                    |             |
   |     | frame joined fields one frame      |          | 5.2).                          |                    |             |
   |     | apart.                             |          |                                |                    |             |
   +-----+------------------------------------+----------+--------------------------------+--------------------+-------------+
   | 51  | The six-partition top's reset      | minor    | The merge's lane select has a  | reset check of the | passes, T64 |
   |     | check read out_fwd_valid unknown   |          | reset.                         | six-partition top  |             |
   |     | from 15.7 ns (run T62, both        |          |                                |                    |             |
   |     | synthesised netlists). The merge's |          |                                |                    |             |
   |     | lane select had no reset, and the  |          |                                |                    |             |
   |     | netlist forms the FIFO write       |          |                                |                    |             |
   |     | enable so that an unknown lane     |          |                                |                    |             |
   |     | gives an unknown, though both      |          |                                |                    |             |
   |     | lanes are empty.                   |          |                                |                    |             |
   +-----+------------------------------------+----------+--------------------------------+--------------------+-------------+
   | 52  | The clock buffer that the finish   | minor    | The buffer beside the core     | clock hierarchy    | latch off   |
   |     | put beside the core lockup latch   |          | latch takes its input one      | check              | the latest  |
   |     | made the latch the latest core     |          | level up the tree.             |                    | sink; T65   |
   |     | clock sink: 611.0 ps against 600   |          |                                |                    | insertion   |
   |     | (run T63).                         |          |                                |                    | 609.3 ps at |
   |     |                                    |          |                                |                    | a partition |
   |     |                                    |          |                                |                    | register    |
   +-----+------------------------------------+----------+--------------------------------+--------------------+-------------+
   | 53  | Flat hold was -5.6 ps at FF on 13  | serious  | The finish mends shift hold at | flat timing check  | passes, T65 |
   |     | paths from the partition scan      |          | the partition scan input pins  |                    | (flat hold  |
   |     | inputs into the first flop of a    |          | to 35 ps.                      |                    | +6.4 ps)    |
   |     | chain, where the partition's view  |          |                                |                    |             |
   |     | gave +13.0 ps at the same pin (run |          |                                |                    |             |
   |     | T63).                              |          |                                |                    |             |
   +-----+------------------------------------+----------+--------------------------------+--------------------+-------------+
   | 54  | The finish's detailed route        | minor    | The eight-partition finish     | routing and DRC    | passes, T65 |
   |     | stopped with DRT-1231 (a pin       |          | routes every signal wire again | checks of T65      | (0 markers, |
   |     | without access point) on a scan    |          | at the start of round 1, as    |                    | 0 DRC)      |
   |     | enable net that no edit touched    |          | the ECO stage does in a        |                    |             |
   |     | (run T65). The routes that         |          | session of its own. The full   |                    |             |
   |     | followed in the same session, one  |          | route that still follows a     |                    |             |
   |     | with that net rerouted and one of  |          | stop in the same session is no |                    |             |
   |     | every signal wire, both ended on   |          | remedy, as run T65 showed.     |                    |             |
   |     | the same 403 markers.              |          |                                |                    |             |
   +-----+------------------------------------+----------+--------------------------------+--------------------+-------------+
   | 55  | The eight-partition finish's full  | serious  | Round 2 of the eight-partition | sign-off slack     | passes, T65 |
   |     | route of round 1 left functional   |          | finish puts the RVT cells of   | check of T65       | (setup +8.0 |
   |     | setup at -9.5 ps at SS at sign-    |          | every functional path under 20 |                    | ps)         |
   |     | off, from out_bwd_ready into the   |          | ps at SS on LVT, with the ECO  |                    |             |
   |     | out_bwd output registers (run T65  |          | stage's procedures.            |                    |             |
   |     | at commit 8261f72).                |          |                                |                    |             |
   +-----+------------------------------------+----------+--------------------------------+--------------------+-------------+
   | 56  | Partition P34's registers read     | serious  | The tree stage takes the       | clock hierarchy    | holds (T67  |
   |     | 230.1 ps of mean leaf behind the   |          | region drivers out once the    | check              | to T69):    |
   |     | pin (230 allowed) and 33.7 ps of   |          | tool has built the tree, and   |                    | mean leaf   |
   |     | register skew (30 allowed) in the  |          | gives the bank buffers of each |                    | 207.6 ps,   |
   |     | clock hierarchy check of run T65.  |          | region root a BUFx24 of their  |                    | register    |
   |     | Every leaf passed two BUFx24 in a  |          | own, fed from the root's net.  |                    | skew 26.8   |
   |     | row (the region driver and the     |          |                                |                    | ps          |
   |     | tool's root beside it), and the    |          |                                |                    |             |
   |     | banks' clock buffers on the region |          |                                |                    |             |
   |     | roots' nets made the west          |          |                                |                    |             |
   |     | channel's north branches the       |          |                                |                    |             |
   |     | latest by 10 to 20 ps.             |          |                                |                    |             |
   +-----+------------------------------------+----------+--------------------------------+--------------------+-------------+
   | 57  | Routed, partition P35's earliest   | minor    | The partition's ECO stage puts | clock hierarchy    | holds (T67  |
   |     | band leaves came out 30.2 ps       |          | each leaf buffer whose         | check              | to T69):    |
   |     | before its latest register at SS,  |          | earliest register is more than |                    | register    |
   |     | since the skew trim works on       |          | 27 ps before the latest on its |                    | skew 26.8   |
   |     | placement estimates.               |          | RVT twin.                      |                    | ps          |
   +-----+------------------------------------+----------+--------------------------------+--------------------+-------------+
   | 58  | Run T67's flat timing read setup   | serious  | Round 3 of the top's finish    | flat timing check  | flat setup  |
   |     | -11.1 ps at SS on four             |          | puts every RVT cell of the top |                    | +7.0 ps     |
   |     | configuration paths from the top   |          | on a path into a partition     |                    | (T68, T69)  |
   |     | into partitions 3 and 7, where     |          | input under 60 ps of setup     |                    | pending     |
   |     | sign-off's views read +35.8 ps.    |          | slack at SS on its LVT twin.   |                    |             |
   |     | The partition's views hold one     |          |                                |                    |             |
   |     | setup value an input, with no      |          |                                |                    |             |
   |     | table over its slew, and the paths |          |                                |                    |             |
   |     | arrive with 121 ps of slew ahead   |          |                                |                    |             |
   |     | of the partition's hold buffers.   |          |                                |                    |             |
   +-----+------------------------------------+----------+--------------------------------+--------------------+-------------+
   | 59  | Run T69's partition clock pins     | serious  | The tree stage routes the      | clock hierarchy    | pins 337.1  |
   |     | read 351.4 to 357.2 ps at SS, 26   |          | trunk, split and branch nets   | check              | ps (T72),   |
   |     | ps later than release 2.0's 331.1  |          | alone on guides of their own   |                    | pending; top|
   |     | ps. The global router put the      |          | on M7 and M6 (one straight run |                    | registers   |
   |     | first trunk net on M5 (2,983 ohm;  |          | each, 1.9 to 2.1 kohm, buffers |                    | 9.0 ps late,|
   |     | M7 was unused) and 79 um of the    |          | FIRM). Round 1 of the finish   |                    | fails       |
   |     | west split net on M4 at the        |          | puts keep-out bands on M6      |                    |             |
   |     | channel's south edge, so the west  |          | beside the trunk's runs in the |                    |             |
   |     | pins arrived 17.5 ps after the     |          | channel. Round 3 routes signal |                    |             |
   |     | east ones, and the finish's        |          | nets with a load over 300 ps   |                    |             |
   |     | levelling slowed the east ones to  |          | at SS again on M7 and M6.      |                    |             |
   |     | match.                             |          |                                |                    |             |
   +-----+------------------------------------+----------+--------------------------------+--------------------+-------------+
   | 60  | Run T72's top registers lie 9.0 ps | serious  | Round 3 of the finish levels   | clock hierarchy    | passes, T81 |
   |     | after the partitions' mean leaf    |          | the registers' mean on the     | check, sign-off    | (mean 535.2 |
   |     | (551.9 against 542.9 ps): the tree |          | routed extraction by threshold | clocks check       | ps, mean    |
   |     | stage levels them on an M6         |          | swaps, a level of the tree at  |                    | leaf 542.9  |
   |     | estimate of the trunk, which reads |          | a time, and runs three times,  |                    | ps)         |
   |     | the routed pins 13 ps late.        |          | the third for the core lockup  |                    |             |
   |     |                                    |          | latch's clock pin (72.6 ps at  |                    |             |
   |     |                                    |          | TT in T80).                    |                    |             |
   +-----+------------------------------------+----------+--------------------------------+--------------------+-------------+
