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

The routed top of release 1.2 (run T55, the flow's top): six partitions of
166.32 x 120.96 um in two rows of three around the central channel, the
stream ports and scheduler in the west strip, the merge and output ports in
the east strip.

## Targets and results

Releases 1.2 and 2.1 carry five repairs of the RTL found at the top ports
(design review, section 7): a bank collision after a step with no work,
the pairing of the two streams after a core reset, the top's reset order
against the partition columns, status events lost at a core reset, and the
eight-partition unit's rate in full groups, which now runs on a two-lane
result bus. Both units were laid out again from the RTL. The figures come
from `make signoff` and `make signoff-fcu8` at commit c502e80 (the
repeater ECO at 64335a1), run side by side at six threads in the main work
tree, whose build folder was empty at the start of the session (runs P33,
T55 and T56 for release 1.2, P34 and T57 for release 2.1; record of
releases 1.2 and 2.1). The partitions' sign-off runs were made with
`--record` beside the tops' flows, and the other steps of
`scripts/signoff_all.sh` ran by hand after `make` had built the
eight-partition hand-off. For the six-partition unit `make` stopped at the
repeater ECO, and the flow's top was signed off by hand with
`signoff/fcu_top.toml`. T55 is the flow's top. T56, the repeater ECO that makes the delivered top,
stopped (section Status). Figures that rest on the SRAM's typical-only
view or its 2.5 mW power estimate are estimates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks (with --record); setup +6.0 ps at SS, hold +3.2 ps at FF | run P33 |
| Top sign-off (flow's top) | SIGNOFF PASS | **SIGNOFF FAIL**, 26 checks pass (DRC and LVS among them), setup +30.2 ps at SS, 380.7 mW; three fail: hold -5.3 ps at FF in func (8 endpoints, `out_bwd_ready` into the output registers) and -46.8 ps in shift (`fab_rst_n` into `u_cdc.u_fab_running_sync.stage1`), port register skew 64.9 ps at FF (56.1 ps allowed), and the rtl comparison (67 of 2,921 registers, in the configuration crossing) | run T55 |
| Top sign-off (repeater ECO top, delivered) | SIGNOFF PASS | **not run: the repeater ECO stopped** with 121 router markers in the central channel, one clock net rerouted and hold -1.5 ps at FF | run T56 |
| Transition at every top pin | <= 320 ps (the kit's table end) | **missed**: 144 partition pins over, worst 1,228.5 ps at SS, on the flow's top; 278.0 ps worst routed in the stopped ECO | run T55, ECO measurement |
| Threshold flavours | no SLVT | not run on this build: the census reads the delivered top's netlist | Vt census |
| Warp lookup, own read to weight | <= 9 cycles | 8 cycles, checked by an assertion on every pass-0 position of every partition run | partition bench |
| Partition throughput | >= 425 vector passes / 1000 cycles | 464.3 | sign-off bench, run P33 |
| Unit throughput (8K120) | >= 279.3 vectors / 1000 cycles | 347.8 sustained (W 6, H 300, N 5, middle half of the frame; 456.5 vector passes a partition) | sign-off bench |
| Line and branch coverage | >= 90% | partition 99.9% / 99.6%, top 99.6% / 98.5%; mutants killed 86.7% and 93.3% | sign-off coverage and mutants checks |
| Partition outline | 19,100 to 20,300 um^2 | 166.32 x 120.96 um, 20,118 um^2 | run P33 |
| Partition utilisation | 53% after routing | 52.8% | floorplan check, run P33 |
| Partition size | about 52,000 cells (the specification's revised figure) | 54,451 cells placed (52,727 synthesised), 5,020 registers | run P33 |
| Top outline | <= 153,000 um^2, about 2:1 | 537.84 x 262.44 um, 141,151 um^2, 2.05:1 | run T55 |
| Channels | <= 12 um | 4.32 um in a row, 11.88 um between the rows | floorplan check, run T55 |
| Scan chains | 8 per partition, 4 at the top, <= 800 flops | 8 x 627 to 628 per partition; top 4 x 721, chain 3 with the fabric flops at its ends; shift simulation passes on all 52 chains | scan shift check, run T55 |
| Insertion delay, skew | <= 600 ps, <= 100 ps through the hierarchy | 592.1 ps, **106.9 ps** at SS; the top's registers spread from 499.7 to 592.1 ps routed | clock hierarchy check, run T55 |
| Flat timing | met | func setup +6.0 ps at SS, **func hold -5.1 ps** at FF (out_bwd_ready), shift setup +1,473.7 ps, **shift hold -46.8 ps** (fab_rst_n into a synchroniser) | flat timing check, run T55 |

## Status

Release 1.2 is not closed. The partition gives SIGNOFF PASS, but the
repeater ECO, which makes the delivered top, stopped on the new layout, so
the delivered top has no sign-off run. The flow's top (T55) is laid out and
routed clean, but its sign-off fails on hold, port register skew and the
rtl comparison (table above). Its own checks fail on the clock skew
through both levels (106.9 ps) and on flat hold, which the repeater ECO's
hold buffers and leaf swaps used to close. The RTL is frozen at commit
c502e80 (specification, section 14). Release 1.1.2, the earlier layout of
this unit, stays the last signed-off six-partition top; its figures are in
its record.

Closed in releases 1.2 and 2.1:

- The five RTL faults of design review section 7 (rows 37 to 41). Each has
  a bench run that fails without its repair (partition run
  `short_stripes`, top runs `core_reset`, `short_reset`, `regs` and
  `workload`), and both units pass every run.
- The top workload run measures a sustained rate: one frame of a full group
  and 300 rows at full rate on every port, counted over the middle half of
  the frame, printed as `vectors_per_kcycle` and failed below the unit rate
  that follows from 425 vector passes a partition.
- CI runs the early sign-off on every level, `fcu8_partition` included (on
  its synthesised netlist, so its taps wait for the full run).
- The repeater ECO's retry on DRT-1231 reads the pins from the router's
  own lines, and its second round no longer renames fill (DRT-0297).

Open:

- The repeater ECO on the new layout (run T56). Round 1 hit DRT-1231 on a
  flop's D pin, the retry routed after 64 iterations with 121 markers left
  along the central channel, which the second result lane has filled to
  about 85% of its tracks, and the wire comparison found one clock net
  rerouted. The lasting fix is the open item below: set the transition
  limit in the flow, so that the slow nets are buffered before routing.
- The cause of the slow nets stays in the flow: the partition's Liberty
  view carries no transition limit on its inputs, and the top's SDC sets
  none.
- The top's flops have grown with the two-lane result bus: 2,895 at
  synthesis against the plan's 90% of the 3,200-flop chain budget (2,880),
  and 3,058 in the eight-partition top. Chain 3 therefore carries core
  flops between two lockup latches.
- The partition's own hold is 3.2 ps at FF (P33), below the 4 to 6 ps of
  margin that flat timing was expected to take.
- A sender that restarts both streams from a new frame after a core reset,
  where the reset took a mark from one stream alone, loses one frame on one
  stream and is paired one frame apart from then on (interface, section
  5.1). The repair assumes that the sender carries on.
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

The routed top of release 2.1 (run T57); the routed partition is in
`runs/fcu8_partition_routed.png`.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks (with --record); setup +15.4 ps at SS, hold +11.8 ps at FF | run P34 |
| Top sign-off | SIGNOFF PASS, func and shift, SS and FF | **SIGNOFF FAIL** on four checks (its DRC was still running when this was written): setup -36.5 ps at SS on one path (the fabric lockup latch into a core flop's SI pin, timed in func), 14,000 routing markers (minimum area and corner spacing, from wires whose patches the finishing stage's extraction dropped before the database was saved), port register skew 59.6 ps at FF (56.1 ps allowed), and the rtl comparison (1,362 of 3,080 registers) | run T57 |
| Partition throughput (N = 6) | >= 425 vector passes / 1000 cycles | 464.3 | sign-off bench, run P34 |
| Unit throughput (8K120, N = 6) | >= 279.3 vectors / 1000 cycles, and the unit rate of 353 | 381.0 sustained (W 8, H 300, N 6, middle half of the frame; 458.3 vector passes a partition) | sign-off bench, run T57 |
| Line and branch coverage | >= 90% | partition 99.9% / 99.6%, top 99.6% / 98.5% | sign-off coverage check, runs P34 and T57 |
| Partition outline | 19,100 to 20,300 um^2, near-square | 142.56 x 140.40 um, 20,015 um^2, 1.02:1 | run P34 |
| Top outline | <= 195,000 um^2, 1.9 to 2.1:1 | 613.44 x 301.32 um, 184,842 um^2, 2.04:1 | run T57 |
| Scan chains | 8 per partition, 4 at the top, <= 800 flops, 68 ports | 8 x 627 to 628 per partition; top 762, 762, 762 and 761, chain 3 with the fabric flops at its ends | scan stage, run T57 |
| Top registers at the tree stage | between the partitions' earliest and mean leaves | 511.7 to 556.9 ps (527.1 ps mean) on placement estimates | run T57 |
| Partition clock pins | <= 320 ps from the port, within 10 ps | not measured on this build (its own checks had not run); **331.1 ps** in release 2.0, pending in `signoff/pending` | clock hierarchy check, run T45 |

Release 2.1 is not closed: its partition gives SIGNOFF PASS, and its top
gives SIGNOFF FAIL on the four checks in the table. Release 2.0 (runs P32
and T45, its record) stays the last signed-off eight-partition unit, and
the hand-off manifest `runs/handoff-fcu8.rst` is still its. The causes as
far as they were read:

- The lockup latch's path into a core flop's SI pin is timed in func at SS
  (-36.5 ps). The flow's own SDC drops setup on SI pins, so the flow never
  saw it. Placing the fabric half of chain 3 next to the core flops that
  follow it, or a latch beside the capturing flop, is the next step.
- The finishing stage routed 37 nets again for 11 repeaters and 10 hold
  cells. The routing check's own note reads that no wire has a patch,
  because extraction drops them, so the database must be written before
  extraction.
- The port registers of the west strip arrive up to 60 ps before the mean
  of the top's registers at FF (`u_in_fwd.skid_data_q`), against 56.1 ps.
- The rtl check pairs registers by name, and 1,362 of them differ or have
  no partner; both tops fail it, the six-partition top on 67 registers of
  the configuration crossing. Gate-level simulation of every bench run
  passes on both netlists, and equivalence with synthesis passes, so the
  difference lies between the RTL as the check reads it and synthesis. It
  was not traced further.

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
| `make` | both levels to GDS: the partition with its clock slew and threshold-swap ECO and its views for the top, then the top with its setup, hold, slew, scan_mode and threshold-swap ECO, each stage redone only when the content of its inputs changes |
| `make eco-repeaters` | the top's ECO on its final database, in `build/fcu_top_eco/`: transitions measured at SS before and after, repeaters along the routes and hold buffers at the partitions' scan inputs, reroute of the changed nets, the wire comparison, extraction and GDS, at eight threads whatever `THREADS` says |
| `make handoff` | the hand-off views in `build/handoff/`, the partition's from its ECO database and the top's from its repeater ECO database (GDS, LEF, Liberty at SS and FF, Verilog, one SPEF a level, `func` and `shift` SDC), the Vt census, the read-back of each file by the tool that consumes it, and the manifest |
| `make handoff-views` | the same from the databases as they stand, without rebuilding them |
| `make abstract-fcu8-top` | the eight-partition unit's top views for the chip (LEF, Liberty at SS and FF) from its ECO database, in `build/fcu8_top/abstract/` |
| `make handoff-fcu8`, `make handoff-fcu8-views` | the same hand-off for the eight-partition unit, from `build/fcu8_partition/` and `build/fcu8_top/` into `build/handoff8/`, under the same file names as release 1.x |
| `make signoff` | `make handoff`, the sign-off command with `--record` on the partition (`signoff/fcu_partition.toml`), the release 1.0 top (`signoff/fcu_top.toml`) and the ECO top (`signoff/fcu_top_eco.toml`), the two tops side by side after the partition, and every own check below on the partition and the ECO top |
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
| `eco/compare_wires.py` | every routed wire of the ECO's database against its start, as metal and vias: fails if a clock net's wire moved, and lists the other nets that moved (run by `make eco-repeaters`) |
| `eco/measure_transitions.tcl` | transition at SS at every partition pin, own cell pin and output port of a routed top, with each net's driver, length and layers (run by `make eco-repeaters`) |

LEVEL is `fcu_partition`, `fcu_top`, `fcu8_partition` or `fcu8_top`, and TOP
is `fcu_top` (the default) or `fcu8_top`. Each level's module, partition level
and partition count come from `scripts/levels.py`, which reads the count from
`FCU_NUM_PARTITIONS` in the level's design file. The limits that differ
between the two units are kept in the scripts by level. The partition clock
figures are judged at `fcu8_top` and reported only at `fcu_top`.
`scripts/signoff_all.sh fcu8` signs off `fcu8_partition` and then `fcu8_top`
and runs every own check on the eight-partition unit's databases.

Each of them but the last is seen to fail on bad inputs in `tests/`. The
transition measurement needs a routed top, which CI does not build; it was
seen to fail by hand on an empty SPEF and on a SPEF of another design (Top
repeater ECO, section 2).

## Documents

| Document | Content |
|---|---|
| `doc/spec.rst` | the specification: function, floorplan, clocks, power, test and throughput of both levels |
| `doc/interface.rst` | ports, registers and what is seen at them |
| `doc/integration.rst` | the integration notes for placing the unit on the chip |
| `doc/design_review.rst` | the findings of the reviews of the plan, with their fixes and covering runs |
| `runs/runs.rst` | the register of every flow run, with a record of each that decided something |
| `runs/handoff.rst` | the hand-off manifest (generated by `scripts/handoff_manifest.py`) |
| `runs/vt-census.rst` | the Vt census of both levels |
| `runs/release-1.0.rst`, `runs/release-1.1.rst`, `runs/release-1.1.1.rst`, `runs/release-1.1.2.rst`, `runs/release-2.0.rst`, `runs/release-1.2.rst` | the clean builds of the releases; the last holds releases 1.2 and 2.1 |
| `runs/top-repeater-eco.rst` | the top's ECO: measurement, method, the tries on the clock tree's coupling and before-and-after figures |
