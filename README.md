# Montbard-FCU

The flow-consistency unit (FCU) of an 8K frame-rate conversion chip. It takes
the forward and backward 4x4-block vector fields of the motion estimator on
two 128-bit valid/ready streams, weights every vector by its forward-backward
consistency, re-averages the inconsistent ones over up to five 3x3 iterations
and sends both refined fields to the interpolator. It is built on ASAP7 with
RVT and LVT cells only at 891 MHz, as six identical hardened partitions
(`fcu_partition`, eight 256x64 SRAMs each) and a top level (`fcu_top`) with
the stripe scheduler, the result merge, the stream ports and an AHB-Lite
register block on a 400 MHz fabric clock. The same RTL builds a second
product, the eight-partition unit (levels `fcu8_partition` and `fcu8_top`),
with up to six iterations, which carries 8K120; its results are in the
section Release 2.1 below.

![Routed top](runs/fcu_top_routed.png)

The routed top of release 1.2 (run T64): six partitions of 166.32 x 120.96
um in two rows of three around the central channel, the stream ports and
scheduler in the west strip, the merge and output ports in the east strip.

## Targets and results

Releases 1.2 and 2.1 carry five repairs of the RTL found at the top ports
(design review, section 7), two later RTL changes (the count of lost
start-of-frame marks and a reset of the merge's lane select, design
review, section 8, rows 50 and 51), and the flow changes that closing the
rebuilt tops and the eight-partition clock tree needed (design review,
section 8). The figures come from the build of 26 December 2026 in the
main work tree, run by `make` from an empty build folder at commit
0f39fe6: six threads for the six-partition partition, seven for every
other level. It reproduced the partitions of runs P33 and P35 and the
six-partition top of run T64 byte for byte (every hand-off file but the
GDS and SPEF, whose headers carry the date), and built the eight-partition
top of run T67, whose finish ran again as runs T68 and T69. The
eight-partition top was then laid out again from its tree stage as run T72
(commits 3549c08 to c43409e, section Release 2.1), and its finish ran
again from T72's ECO database as run T81 at commit fe912d5, whose round 3
levels the top's registers on the routed extraction; T81 gives the figures
of release 2.1's top. Each level was signed off with `signoff run
signoff/LEVEL.toml --record`, and the own checks of
`scripts/signoff_all.sh` ran by hand on the same databases. Figures that
rest on the SRAM's typical-only view or its 2.5 mW power estimate are
estimates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks (with --record); setup +6.0 ps at SS, hold +3.2 ps at FF | run P33 |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks (with --record); setup +4.3 ps at SS, hold +9.7 ps at FF, port register skew 35.5 ps at FF (56.1 allowed), worst clock pin slew 56.9 ps at TT (60 allowed), rtl comparison 2,913 of 2,918 registers proved and the rest on random cycles, 380.9 mW, 0 DRC violations | run T64 |
| Transition at every top pin | <= 320 ps (the kit's table end) | 255.5 ps worst at SS, every pin of the top and the partitions' pins within 320 ps at every corner (sign-off electrical check) | run T64 |
| Threshold flavours | no SLVT | no SLVT cell: top 15,362 RVT and 780 LVT, partition 43,114 RVT and 11,337 LVT | Vt census, hand-off of runs P33 and T64 |
| Warp lookup, own read to weight | <= 9 cycles | 8 cycles, checked by an assertion on every pass-0 position of every partition run | partition bench |
| Partition throughput | >= 425 vector passes / 1000 cycles | 464.3 | sign-off bench, run P33 |
| Unit throughput (8K120) | >= 279.3 vectors / 1000 cycles | 347.8 sustained (W 6, H 300, N 5, middle half of the frame; 456.5 vector passes a partition) | sign-off bench, run T64 |
| Line and branch coverage | >= 90% | partition 99.9% / 99.6%, top 99.6% / 98.5%; mutants killed 86.7% at the partition, 93.3% at the top (90.0% in control logic) | sign-off coverage and mutants checks, runs P33 and T64 |
| Partition outline | 19,100 to 20,300 um^2 | 166.32 x 120.96 um, 20,118 um^2 | run P33 |
| Partition utilisation | 53% after routing | 52.8% | floorplan check, run P33 |
| Partition size | about 52,000 cells (the specification's revised figure) | 54,451 cells placed (52,727 synthesised), 5,020 registers | run P33 |
| Top outline | <= 153,000 um^2, about 2:1 | 537.84 x 262.44 um, 141,151 um^2, 2.05:1 | run T64 |
| Channels | <= 12 um | 4.32 um in a row, 11.88 um between the rows | floorplan check, run T64 |
| Scan chains | 8 per partition, 4 at the top, <= 800 flops | 8 x 627 to 628 per partition; top 720, 720, 720 and 719, chain 3 with the fabric flops at its ends; shift simulation passes on all 52 chains | scan shift check, run T64 |
| Insertion delay, skew | <= 600 ps, <= 100 ps through the hierarchy | 556.2 ps and 84.1 ps at SS; the top's registers 503.0 to 548.0 ps, the partition pins 278.8 ps | clock hierarchy check, run T64 |
| Flat timing | met | func setup +4.3 ps at SS, hold +7.1 ps at FF; shift setup +1,341.2 ps, hold +7.1 ps | flat timing check, run T64 |
| Static IR drop | 3% a rail, the top's share 2.25% | VDD 0.441 + 1.336 = 1.777%, VSS 0.410 + 1.680 = 2.090% | IR share check, runs P33 and T64 |
| Reset check | no control output unknown after reset | pass at both levels, in the core, fabric and joint reset scenarios | reset check, runs P33 and T64 |

## Status

Release 1.2 is closed: the partition of run P33 and the top of run T64
give SIGNOFF PASS, every own check passes on both, and the hand-off
(`make handoff-views` on those databases, manifest `runs/handoff.rst`)
read every file back. Both levels also gave SIGNOFF PASS with the release
bars (`signoff run signoff/LEVEL.toml --release`, third build; not run
again on the rebuild, whose databases are the same).

Release 2.1 gives SIGNOFF PASS at both levels (runs P35 and T81). Every
own check passes on both but the clock hierarchy check, which fails on one
figure: the partition clock pin latency (337.1 ps against 320 ps, pending
in `signoff/pending`, and still above the 331.1 ps of release 2.0). The
top's registers lie between the partitions' earliest and mean leaves
(mean 535.2 ps against 497.9 and 542.9 ps, run T81). Its hand-off (`make
handoff-fcu8-views` on P35 and T81, manifest `runs/handoff-fcu8.rst`) read
every file back.

CI (`.ci/run` in a fresh clone with an empty HOME, THREADS=2) passed 13
of 13 steps at commit 06185bc, which adds the top bench's tall frame, and
at 602c50e. The commits after 06185bc change documents, or change the
eight-partition top's flow and are reverted: every file but the documents
is at 2b28cc1 as at 64919ba; fe912d5 then changes the eight-partition
finish, which CI does not run.

Closed in releases 1.2 and 2.1:

- The five RTL faults of design review section 7 (rows 37 to 41), and the
  two RTL changes of section 8 (rows 50 and 51): the count of lost
  start-of-frame marks, which now holds the stream that is three marks
  ahead, and the reset of the merge's lane select, without which the
  six-partition top's four-state reset check failed on its netlist. Each
  has a test that fails without it (partition run `short_stripes`, top
  runs `core_reset`, `short_reset`, `regs` and `workload`, and the reset
  check of the synthesised top), and both units pass every run.
- The top workload run measures a sustained rate: one frame of a full group
  and 300 rows at full rate on every port, counted over the middle half of
  the frame, printed as `vectors_per_kcycle` and failed below the unit rate
  that follows from 425 vector passes a partition.
- CI runs the early sign-off on every level, `fcu8_partition` included (on
  its synthesised netlist, so its taps wait for the full run).
- The flow faults that the rebuilt tops showed (design review, section 8,
  rows 42 to 49, 52 to 55): register names for the rtl comparison, chain
  3's links across the clock domains, the west strip's clock feed, the
  lockup latches' clocks, the finishing ECO's lost patches, the
  six-partition flow's transition limit and finishing ECO, the shift hold
  cells on the test bypass, the stale path objects in the tops' ECO
  procedures, the core latch's clock buffer, the hold margin at the
  partition scan inputs, the finish's stopped routes and its setup swaps.
- The eight-partition clock tree and its top (design review, section 8,
  rows 56 to 59): the partition tree without the region drivers in the
  path and with the banks fed from the root (mean leaf 206.9 ps, register
  skew 26.8 ps, against 230.1 and 33.7 ps in P34), the ECO stage's leaf
  swaps, the finish's setup margin at the partition inputs, which flat
  timing needs, and the trunk routed on its own on M7 and M6 with keep-out
  bands beside it, which brought the partition pins from 351.4 to 357.2 ps
  (run T69) to 335.1 to 337.1 ps (run T72), spread 2.0 ps. Insertion
  through both levels is 560.4 ps (run T81; 609.3 ps in run T65).
- Every level rebuilt from an empty build folder at commit 0f39fe6 came
  out byte for byte as before (P33, T64, P35, T67), so the build repeats
  at a pinned thread count.
- The sequencer's row tests compare twelve bits, and the top bench now
  shows it: the `partial` case of both units carries a second frame of
  one stripe and 2,047 rows (the greatest HEIGHT) at the greatest N, whose
  last steps take the pass-0 row to 2048 and more. A fault that compares
  only bits 10:0 of the pass-0 row passed every run before; it now fails
  the `partial` run on the out-of-window count at both units (Surviving
  mutants, section 1.1). No RTL changed. With the new bench every level
  gives SIGNOFF PASS on its rebuilt databases: both partitions with 29
  checks, both tops with 30 and the figures of T64 and T72, the gatesim
  check included.
- All four levels built again from an empty build folder on 27 December
  2026 gave the views of P33, P35 and T72 byte for byte. The
  eight-partition top's finish ran its rounds 1 2 3 3 under `make`, where
  T72's second round 3 had been run by hand.
- The eight-partition top's registers lie between the partitions' earliest
  and mean leaves again (design review, row 60). Round 3 of the finish
  reads their mean late arrival on round 2's extraction and brings it
  towards the tree stage's aim by threshold swaps that move no wire, one
  level of the tree at a time for every region alike (the region drivers'
  loads, then the leaf buffers, to LVT: 131 cells). Run T81, T72's finish
  again from its ECO database, reads the mean at 535.2 ps (551.9 ps in
  T72), 7.7 ps before the partitions' mean leaf (542.9 ps); the latest sink
  is a partition leaf (560.4 ps), and the skew through both levels is 62.5
  ps (75.8 ps in T72). Its rounds 1, 2, 3 and 3 ran under `make` as run
  T80, whose sign-off failed its clocks check on the core lockup latch's
  clock pin (72.6 ps of slew at TT, 60 allowed) after a clock pin mend of
  the second round 3 session loaded the latch's net; the finish now runs
  round 3 a third time, which mends that pin, and T81 is T80 with that
  session.

Open:

- The eight-partition unit's partition clock pins: 337.1 ps at SS
  against 320 ps (run T72, spread 2.0 ps), pending in `signoff/pending`,
  and 6.0 ps above the 331.1 ps of release 2.0, which was the aim. The
  trunk now runs straight on M7 and M6, and alone it carries the pins at
  288 to 298 ps; the rest is the capacitance that the channel's other
  wires add, the crossing wires on M5 and M7 above all (Eight-partition
  unit clock trees, section 7). With the keep-out bands from the route
  stage on, the pins read 312.7 to 318.3 ps after the ECO stage (run T76),
  but the route stage's detailed route had moved parts of the trunk onto
  M4, and the finish's full route then loaded them to 333.0 to 338.5 ps
  (section 8 there); holding the trunk through the route stage is the
  next step.
- The tree stage still levels the eight-partition top's registers on an
  M6 estimate of the trunk, which reads the routed pins 13 ps late, and
  round 3 of the finish mends the balance afterwards by swaps; it reached
  535.2 ps, 10.6 ps after its aim of 524.6 ps, since no level was left to
  swap. Levelling on the routed trunk in the tree stage (runs T74 to T79,
  commits 9836af9, 602c50e and d4803f9, reverted at 620f1a6) met the
  balance (run T76) but missed hold at FF (flat hold -6.9 ps in shift) and
  read the pins at 338.5 ps, since the route stage's detailed route took
  130 um of the west branch net and 73 um of the third trunk net onto M4
  (Eight-partition unit clock trees, section 8). Round 3's level has only
  moved registers earlier on a layout; its later direction (LVT to RVT) has
  run on no layout.
- Run T81's third round 3 session ran by hand, in a separate folder with
  the finish's own command at seven threads, on the finished database that
  `make` had written for rounds 1 2 3 3 (run T80); `make` now runs rounds
  1 2 3 3 3 and reads T81's stages as unchanged, but a clean build of the
  eight-partition finish with three round 3 sessions has not run.
- The keep-out bands' reader (`flow/fcu8_top/trunk_keep_out.tcl`) reads
  only DEF statements that open on M6. On T72's DEF, where every run of the
  trunk is a statement of its own, it found all ten runs; on a trunk routed
  earlier in the tree stage it found one of eight (run T74).
- The trunk's routes in the tree stage are the detailed router's, on guides
  of the flow's own: with the spacing rule the router changed track at
  every routing tile edge (158 vias on one net), and in a trial with the
  spines moved to other rows (run T73) one net did so again without the
  rule (174 vias). The flow does not check the trunk's vias or resistance;
  the clock hierarchy check is the test. The route stage's global routes
  allow congestion, since with the trunk's wires fixed slew repair stopped
  on GRT-0232 (run T71).
- The eight-partition finish runs round 3 three times (`Makefile`; a
  comment in `flow/fcu8_top/finish_trunk.tcl` still says twice), since after
  round 3 routes long nets again the mends of the same session find
  nothing (run T72). Round 3's levelling of the partition pins made no
  swap in T72 (spread 2.0 ps); it stays in the flow.
- The six-partition top's first trunk net also runs on M5 (127.7 um, run
  T64), where the eight-partition trunk now runs on M7; its layout was not
  made again, since its partition pins (278.8 ps) are within its plan.
- The same fault in the iteration rows (bit 11 held at 0) is not caught:
  the iterations then run on rows past the last one, whose write-backs
  nothing reads, and only the frame's end moves (by about one microsecond
  in the `partial` run), which the bench does not time. It is of the kind
  of the partition's survivor 27 (Surviving mutants, section 1.1).
- The tops' flops exceed the plan's 90% of the chain budget: 2,890 at
  synthesis in the six-partition top and 3,053 in the eight-partition top,
  against 2,880. Chain 3 therefore carries core flops between two lockup
  latches.
- The partition's timing views hold one setup and one hold value for each
  input, with no table over the input's slew, so sign-off at the top reads
  paths into the partitions better than flat timing does: by 46.9 ps on
  run T67's worst configuration path and by 65.0 ps on run T69's
  `cfg_low_weight[6]` path into partition 7. The eight-partition finish
  keeps 60 ps of view slack at the partition inputs, which is less than
  the larger gap; flat setup was +7.0 ps in run T69, where the second
  worst flat endpoint was that path at +7.1 ps, and is +4.7 ps in run T81
  (+1.6 ps in run T72, on `out_bwd_ready` into the `out_bwd` output
  registers). The
  six-partition finish has no such margin, and its flat setup is +4.3 ps
  (run T64).
- The partition's own hold is 3.2 ps at FF (run P33), below the 4 to 6 ps
  of margin that flat timing was expected to take. Flat timing through both
  levels reads the partition scan inputs up to 18.6 ps worse than the
  partition's view (run T63), so the finish keeps 35 ps of shift hold at
  those pins; flat hold is +7.1 ps at FF in the six-partition unit (run
  T64) and +6.6 ps in the eight-partition unit (run T81).
- The six-partition top's clock nets below the trunk carry no spacing rule;
  the eight-partition flow has one.
- The procedures of `flow/lib/eco_edits.tcl` read the timer's path objects
  after their first edit, which stopped the tops' finish and threshold
  swaps (design review, row 49). The tops use corrected copies
  (`flow/lib/eco_swaps.tcl`, `flow/fcu_top/finish.tcl`); the library file
  is an input of the partitions' signed-off ECO stages and was left as it
  stands, where it ran to the end (runs P33 and P35).
- Code that repeats: the two tops' clock stage scripts (`flow/fcu_top/cts.tcl`
  and `flow/fcu8_top/cts.tcl`), the tops' threshold-swap session and the
  library's (`flow/fcu_top/eco_vt.tcl`, `flow/lib/eco_vt.tcl`), the swap
  procedures (`flow/lib/eco_swaps.tcl`, `flow/lib/eco_edits.tcl`), and the
  eight-partition finish's round 3 (`flow/fcu8_top/finish_trunk.tcl`),
  whose buffer, legalisation and routing steps repeat those of
  `flow/fcu_top/finish.tcl`, `flow/fcu_top/eco.tcl` and `flow/lib/route.tcl`
  and whose input-path swaps repeat the loop of `vt_swap_setup` in
  `flow/lib/eco_swaps.tcl`, as `duplicates --change` lists them; round 3's
  guides for long nets (`upper_guides` in `flow/fcu8_top/finish_trunk.tcl`)
  repeat the trunk's (`trunk_guides` in `flow/fcu8_top/trunk_route.tcl`),
  whose two spine branches repeat each other. The
  library copies are inputs of the partitions' signed-off stages, and
  `eco_swaps.tcl` of the tops' signed-off ECO stages.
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
  survivor 28, was not probed at eight partitions (Surviving mutants, section 2.1).
- A stream-error mark that sits in a skid register behind a frame's last
  beat at a core reset is counted as the next frame's mark.
- The second part of the `short_reset` run (eight partitions, reset 2,012,
  2,092 and 2,119 cycles after the first beat) did not fail before the
  repair at the bench's clock phase; the configuration change that it
  guards showed only in scratch sweeps.
- A core reset that overlaps a fabric reset shorter than about three
  `fab_clk` cycles can still let a status word with cleared bits through
  after the fabric release (found by reasoning, not by a run).
- The bench counts the workload's passes from the specification's rule for
  each stripe row, since it sees only the ports.

## Release 2.1

Release 2.1 is the eight-partition unit: eight partitions of 142.56 x
140.40 um in two rows of four, 64 SRAMs, at most six iterations, built from
the same RTL with `FCU_NUM_PARTITIONS` = 8 and `FCU_MAX_ITERATIONS` = 6.

![Routed eight-partition top](runs/fcu8_top_routed.png)

The routed top of release 2.1 (run T81); the routed partition is in
`runs/fcu8_partition_routed.png`.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks (with --record); setup +13.0 ps at SS, hold +16.7 ps at FF | run P35 |
| Top sign-off | SIGNOFF PASS, func and shift, SS and FF | SIGNOFF PASS, 29 checks (with --record); setup +4.8 ps at SS, hold +6.6 ps at FF, port register skew 33.6 ps at FF (56.1 allowed), worst clock pin slew 48.9 ps at TT, rtl comparison 3,146 of 3,149 registers proved and the rest on random cycles, 504.7 mW, 0 DRC violations | run T81 |
| Partition throughput (N = 6) | >= 425 vector passes / 1000 cycles | 464.3 | sign-off bench, run P35 |
| Unit throughput (8K120, N = 6) | >= 279.3 vectors / 1000 cycles, and the unit rate of 353 | 381.0 sustained (W 8, H 300, N 6, middle half of the frame) | sign-off bench, run T81 |
| Line and branch coverage | >= 90% | partition 99.9% / 99.6%, top 99.9% / 98.9%; mutants killed 93.3% (90.0% control) | sign-off coverage and mutants checks, runs P35 and T81 |
| Partition outline | 19,100 to 20,300 um^2, near-square | 142.56 x 140.40 um, 20,015 um^2, 1.02:1 | run P35 |
| Top outline | <= 195,000 um^2, 1.9 to 2.1:1 | 613.44 x 301.32 um, 184,842 um^2, 2.04:1 | run T81 |
| Scan chains | 8 per partition, 4 at the top, <= 800 flops, 68 ports | 8 x 627 to 628 per partition; top 761, 761, 761 and 759, chain 3 with the fabric flops at its ends; shift simulation passes on all 68 chains | scan shift check, run T81 |
| Insertion delay, skew | <= 600 ps, <= 100 ps through the hierarchy | 560.4 ps and 62.5 ps at SS, at a partition leaf; the top's registers 518.4 to 558.1 ps, mean 535.2 ps, between the partitions' earliest leaf (497.9 ps) and mean leaf (542.9 ps) | clock hierarchy check, run T81 |
| Partition clock pins | <= 320 ps from the port, within 10 ps | **335.1 to 337.1 ps** at SS (pending; 357.2 ps in run T69), spread 2.0 ps; partition mean leaf behind its pin 206.9 ps (230 allowed), partition register skew 26.8 ps (30 allowed), from partition P35 | clock hierarchy check, run T81 |
| Flat timing | met | func setup +4.7 ps at SS, hold +6.6 ps at FF; shift setup +1,430.1 ps, hold +6.6 ps | flat timing check, run T81 |
| Threshold flavours | no SLVT | no SLVT cell: top 14,887 RVT and 1,854 LVT, partition 42,681 RVT and 10,994 LVT | Vt census, run T81 |
| Static IR drop | 3% a rail, the top's share 2.25% | VDD 0.454 + 1.302 = 1.755%, VSS 0.445 + 1.293 = 1.738% | IR share check, runs P35 and T81 |
| Reset check | no control output unknown after reset | pass at both levels | reset check, runs P35 and T81 |

Both levels of release 2.1 give SIGNOFF PASS: the partition in run P35
and the top in run T81. Every own check passes on them but the clock
hierarchy check: the partition clock pins arrive at 335.1 to 337.1 ps
against 320 ps and stay pending in `signoff/pending`. The hand-off (`make
handoff-fcu8-views` on P35 and T81, manifest `runs/handoff-fcu8.rst`) read
every file back.

T72 is the top laid out again from its tree stage on partition P35. Run
T69's pins (351.4 to 357.2 ps) were late because the global router had
put the trunk's first net on M5 and the west split net on M4 at the
channel's edge, and the finish's levelling then slowed the east half to
the west one. T72's tree stage routes the trunk, split and branch nets
alone on M7 and M6, round 1 of its finish keeps the channel's signal wires
0.44 um from them on M6, and round 3 routes two long nets that the bands
had left at up to 371 ps of slew again on M7 and M6 (design review, row
59; Eight-partition unit clock trees, section 7). The scripts of T69's
layout are those of commit 1f92bd9. T81 is T72's finish run again with
round 3's register level and a third round 3 session (design review, row
60; Eight-partition unit clock trees, section 8); rounds 1 and 2 are
T72's.

## Tools

The project needs the machine's `signoff` command, which is the project's
sign-off: only its SIGNOFF PASS counts. It also needs OpenROAD, Yosys (with
`read_slang`), Verilator 5, Icarus Verilog, KLayout with its Python module,
Python 3 with pytest, and the ASAP7 platform of OpenROAD-flow-scripts at
`$FLOW_HOME/platforms/asap7`. The flow copies that platform without its SLVT
files into `build/kit/` and reads only the copy.

## Use

| Command | What it does |
|---|---|
| `make check` | the test command: sign-off lock, design, bench, coverage and mutants of both levels, the partition flow through placement, the early sign-off runs of every level (the eight-partition unit's partition on its synthesised netlist, so its taps are judged only by the full run) and the project's own tests |
| `make` | both levels to GDS: the partition with its clock slew and threshold-swap ECO and its views for the top, then the top with its setup, hold, slew, scan_mode and threshold-swap ECO and its finishing ECO (shift and functional hold, long nets) in `build/fcu_top_finish/`, each stage redone only when the content of its inputs changes |
| `make handoff` | the hand-off views in `build/handoff/`, the partition's from its ECO database and the top's from its finished database (GDS, LEF, Liberty at SS and FF, Verilog, one SPEF a level, `func` and `shift` SDC), the Vt census, the read-back of each file by the tool that consumes it, and the manifest |
| `make handoff-views` | the same from the databases as they stand, without rebuilding them |
| `make abstract-fcu8-top` | the eight-partition unit's top views for the chip (LEF, Liberty at SS and FF) from its finished database, in `build/fcu8_top_finish/abstract/` |
| `make handoff-fcu8`, `make handoff-fcu8-views` | the same hand-off for the eight-partition unit, from `build/fcu8_partition/` and `build/fcu8_top_finish/` into `build/handoff8/`, under the same file names as release 1.x |
| `make signoff` | `make handoff`, the sign-off command with `--record` on the partition (`signoff/fcu_partition.toml`) and then the top (`signoff/fcu_top.toml`), and every own check below on both |
| `make signoff-fcu8` | the same for the eight-partition unit (`signoff/fcu8_partition.toml`, `signoff/fcu8_top.toml`) |
| `make place-partition`, `make place-top` | the flow up to placement of one level |
| `make THREADS=N ...` | pins the thread count of the OpenROAD stages (8 by default) |
| `python3 model/gen_cases.py` | regenerates the test cases: the partition cases, the six-partition top cases in `tests/cases/top` and the eight-partition top cases in `tests/cases/top8` |

The build folder `build/` is not committed. The project's own checks cover
what the sign-off command does not measure.

| Script | Check |
|---|---|
| `scripts/scan_shift.sh LEVEL` | shifts a pattern through every scan chain of the routed netlist in Icarus and checks length, order and polarity of each chain, the chain count of the level and of each partition, the scan port width and the 800-flop limit |
| `scripts/reset_check.sh LEVEL` | four-state simulation in Icarus: no control output unknown after reset |
| `scripts/flat_timing.sh [--level TOP]` | setup at SS and hold at FF of both netlists flat, with each partition copy's parasitics, in `func` and `shift`, and the level's partition count |
| `scripts/clock_hierarchy.sh [--level TOP]` | core clock insertion delay and skew from the pin to every register and SRAM of both levels, at SS with 5% OCV, and the partitions' pin arrivals, tree skew and mean leaf against the top's registers |
| `python3 scripts/ir_share.py [--level TOP]` | each level's static IR drop against its share, and their sum against 3% per rail, with the top's macro power holding every partition copy |
| `scripts/check_floorplan.sh LEVEL` | utilisation, die area and aspect, channels and partition rows, keep-outs, pin sides, macro orientation, chains and layers |
| `python3 scripts/vt_census.py` | threshold flavours in the final netlist and GDS, the top's own cells apart from the partition |
| `scripts/handoff_readback.sh DIR` | reads each hand-off file back in KLayout, OpenROAD or OpenSTA |

LEVEL is `fcu_partition`, `fcu_top`, `fcu8_partition` or `fcu8_top`, and TOP
is `fcu_top` (the default) or `fcu8_top`. Each level's module, partition level
and partition count come from `scripts/levels.py`, which reads the count from
`FCU_NUM_PARTITIONS` in the level's design file. The limits that differ
between the two units are kept in the scripts by level. The partition clock
figures are judged at `fcu8_top` and reported only at `fcu_top`.
`scripts/signoff_all.sh fcu8` signs off `fcu8_partition` and then `fcu8_top`
and runs every own check on the eight-partition unit's databases. Each of
these checks is seen to fail on bad inputs in `tests/`.

The repeater ECO of releases 1.1 to 1.1.2 (`eco/`: the ECO, its SDC, its
transition measurement, its wire comparison and its sign-off configuration
`eco/fcu_top_eco.toml`) is no longer part of the build or of CI, since the
six-partition flow sets the transition limit itself. It runs with `make
eco-repeaters` at commit ea12439 (run T47, release 1.x with the corrected
own checks), its last build that passed, and it stopped on the release 1.2
layout at commit 64335a1 (run T56).

## Documents

| Document | Content |
|---|---|
| `doc/spec.rst` | the specification: function, floorplan, clocks, power, test and throughput of both levels |
| `doc/interface.rst` | ports, registers and what is seen at them |
| `doc/integration.rst` | the integration notes for placing the unit on the chip |
| `doc/design_review.rst` | the findings of the reviews of the plan, with their fixes and covering runs |
| `runs/runs.rst` | the register of every flow run, with a record of each that decided something |
| `runs/handoff.rst`, `runs/handoff-fcu8.rst` | the hand-off manifests of the six- and eight-partition units (generated by `scripts/handoff_manifest.py`) |
| `runs/fcu8-clock.rst` | the eight-partition unit's clock trees: trunk trials, the partition tree of release 2.1 and the partition pins after the finish |
| `runs/mutants.rst` | the surviving mutants of both units and why no output shows them |
| `runs/vt-census.rst` | the Vt census of both levels |
| `runs/release-1.0.rst`, `runs/release-1.1.rst`, `runs/release-1.1.1.rst`, `runs/release-1.1.2.rst`, `runs/release-2.0.rst`, `runs/release-1.2.rst` | the clean builds of the releases; the last holds releases 1.2 and 2.1 |
| `runs/top-repeater-eco.rst` | the repeater ECO of releases 1.1 to 1.1.2: measurement, method, the tries on the clock tree's coupling and before-and-after figures |
