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
product, the eight-partition unit of release 2.0 (levels `fcu8_partition`
and `fcu8_top`), with up to six iterations, which carries 8K120; its
results are in the section Release 2.0 below.

![Routed top](runs/fcu_top_eco_routed.png)

The routed top of release 1.1.2 (run T37): six partitions of 166.32 x
120.96 um in two rows of three around the central channel, the stream
ports and scheduler in the west strip, the merge and output ports in the
east strip. The repeaters of the top's ECO stand in the central
channel.

## Targets and results

Release 1.1.2 is release 1.0 with an ECO on the top (repeaters on the
slow nets into the partitions and hold buffers at the partitions' scan
inputs, routed clear of the clock wires) and a corrected workload count
in the partition bench. It replaces release 1.1.1 (tag `v1.1.1`, runs
P25, T27 and T28), whose rerouted nets raised the worst clock pin slew at
TT from 57.7 to 58.1 ps, and release 1.1 (tag `v1.1`), which left flat
hold at +0.5 ps. Its figures come from one `make signoff` in a fresh
clone with an empty build folder at commit 70e904f, at eight threads
(runs P26, T36 and T37, the Release 1.1.2 record). T36 is the release 1.0
top rebuilt; T37 is the ECO top, which is the one delivered. Figures that rest on the SRAM's typical-only view or its 2.5 mW
power estimate are estimates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks pass; setup +11.2 ps at SS, hold +3.4 ps at FF | run P26 |
| Top sign-off (ECO top) | SIGNOFF PASS | SIGNOFF PASS, 29 checks pass; setup +14.5 ps at SS, hold +8.0 ps at FF, in func and shift | run T37 |
| Transition at every top pin | <= 320 ps (the kit's table end) | 261.0 ps worst at SS; partition pins 256.5 ps worst, were up to 1,122.6 ps with 143 pins over | run T37, ECO measurement |
| Threshold flavours | no SLVT | 0 SLVT in both netlists and GDS; LVT 22.3% of the partition's cells, 8.5% of the top's own | Vt census, runs P26 and T37 |
| Warp lookup, own read to weight | <= 9 cycles | 8 cycles, checked by an assertion on every pass-0 position of every partition run | partition bench |
| Partition throughput | >= 425 vector passes / 1000 cycles | 464.3 | sign-off bench, run P26 |
| Unit throughput (8K120) | >= 279.3 vectors / 1000 cycles | 361.2 | sign-off bench, run T37 |
| Line and branch coverage | >= 90% | partition 99.9% / 99.6%, top 99.9% / 98.9%; mutants killed 86.7% and 93.3% | sign-off coverage check, runs P26 and T37 |
| Partition outline | 19,100 to 20,300 um^2 | 166.32 x 120.96 um, 20,118 um^2 | run P26 |
| Partition utilisation | 53% after routing | 52.4% | floorplan check, run P26 |
| Partition size | about 52,000 cells (the specification's revised figure) | 53,763 cells (52,741 synthesised), 5,016 registers | run P26 |
| Top outline | <= 153,000 um^2, about 2:1 | 537.84 x 262.44 um, 141,151 um^2, 2.05:1 | run T37 |
| Channels | <= 12 um | 4.32 um in a row, 11.88 um between the rows | floorplan check, run T37 |
| Scan chains | 8 per partition, 4 at the top, <= 800 flops | 8 x 627 per partition; top 3 x 718-719 core, 1 x 261 fabric; shift simulation passes on all 52 chains | scan shift check, run T37 |
| Insertion delay, skew | <= 600 ps, <= 100 ps through the hierarchy | 565.0 ps and 92.1 ps at SS through both levels (575.5 and 90.3 ps in release 1.0, 572.6 and 93.6 ps in release 1.1.1); partition pins 269.2 to 274.5 ps; partition alone 253.7 ps and 26.2 ps | clock hierarchy check, run T37 |
| Flat timing | met | func setup +11.2 ps at SS, func hold +8.0 ps at FF (+4.6 ps in release 1.0, +0.5 ps in release 1.1), shift setup +1,405.2 ps, shift hold +8.0 ps; with the port budgets counted from the top's registers (the corrected check), func hold +6.6 ps and shift hold +6.6 ps, setup unchanged | flat timing check, runs T37 and T47 |
| Static IR drop | 3% (0.75% partition, 2.25% top) | VDD 0.409% + 1.334% = 1.743%, VSS 0.423% + 1.677% = 2.099% | IR share check, runs P26 and T37 |
| Worst clock pin slew at TT | <= 60 ps, and not above release 1.0's 57.7 ps | 57.4 ps (57.7 ps in release 1.0, 58.1 ps in release 1.1.1) | run T37 |

## Status

Both levels are signed off: the release 1.1.2 build gave SIGNOFF PASS for
the partition (P26), the release 1.0 top (T36) and the ECO top (T37), and
every own check passed on the ECO top. Only SIGNOFF PASS counts.
The release bars (`signoff run --release`) pass on the partition (28 checks) and the ECO top (30 checks). `signoff/pending` holds no item of
release 1.x; its one item belongs to release 2.0. The flat timing and
clock hierarchy checks were corrected for release 2.0 (section Release
2.0), and release 1.x's figures in the table above come from those checks
before the correction. The RTL is frozen at
commit cd29bce (specification, section 14). Release 1.0 is tagged `v1.0`,
and `make` still rebuilds its databases to the figures of runs P23 and
T17. Release 1.1 is tagged `v1.1`, release 1.1.1 `v1.1.1` and release
1.1.2 `v1.1.2`.

Closed in releases 1.1 to 1.1.2:

- Transitions at the partition pins (design review row 33). The
  configuration nets and the scan_en tree reached up to 1.1 ns at SS at
  the partition pins, beyond the kit's tables, and nothing judged them.
  The top's ECO (`make eco-repeaters`, Top repeater ECO record) places
  184 buffers along the routes of 135 nets, one for every 100 um of wire,
  reroutes only the changed nets, and signs off the top with a maximum
  transition of 320 ps on every pin in func and shift.
- Flat hold (row 34). Release 1.1 left it at +0.5 ps on the scan inputs
  into the partitions. Since release 1.1.1 the ECO puts a BUFx2 in front
  of each of the 48 partition scan inputs: flat hold is +8.0 ps (+4.6 ps
  in release 1.0), and sign-off's hold at FF +8.0 ps.
- The clock pin slew at TT (row 36). Release 1.1.1's rerouted nets ran
  beside the top's clock tree and added 7.5 fF of coupling to it, which
  raised the worst clock pin from 57.7 to 58.1 ps. Release 1.1.2's ECO
  keeps the global routes of the changed nets 0.6 um clear of every clock
  wire (Top repeater ECO, section 4.5): the tree gains 1.4 fF and the pin
  reads 57.4 ps. No clock wire moves; the ECO stage compares all 383.
- The workload figure (row 22). The partition bench counts the passes
  that each step runs on a row of the stripe: 464.3 vector passes per 1000
  cycles, against 506 with the old count and the limit of 425.
- The hand-off read-back's hold (row 35). It read the SPEF once without a
  corner; read into each corner it gives the top's hold at FF as 8.0 ps,
  equal to sign-off's.

Open, none of them a sign-off item:

- The skew through both levels is 92.1 ps (limit 100), 1.8 ps above
  release 1.0's 90.3 ps (93.6 ps in release 1.1.1). The ECO keeps the tree
  frozen, so the skew follows what coupling its new wires still add.
- The cause of the slow nets stays in the flow: the partition's Liberty
  view carries no transition limit on its inputs, and the top's SDC sets
  none. The limit is set only by the ECO's own SDC
  (`eco/fcu_top_eco.sdc`). The next full build of the flow should write
  the limit into the partition's views and set it in the top's SDC; this
  release leaves the flow as it was.
- The partition's own hold stays at +3.4 ps at FF, below the 4 to 6 ps of
  margin that flat timing was expected to take (row 34); flat, the top's
  hold buffers give the scan input paths their margin.
- The ECO stage stops (DRT-0297) if a second round has to place
  repeaters: the detailed router then misses a fill cell that the round
  renamed (seen in trial run T29). No second round places a repeater in
  the release build.
- The bench counts the workload's passes from the specification's rule
  for each stripe row, since it sees only the ports; it does not observe
  the banks themselves.

## Release 2.0

Release 2.0 is the unit as the requirements first state it: eight
partitions of 142.56 x 140.40 um in two rows of four, 64 SRAMs, at most six
iterations, carrying 8K120. It is built from release 1.x's RTL with the
sizing defines `FCU_NUM_PARTITIONS` = 8 and `FCU_MAX_ITERATIONS` = 6. Its
figures come from `make signoff-fcu8` in a fresh clone with an empty build
folder, at eight threads (runs P32 and T45, the Release 2.0 record). The
flow ran at commit 6d731b1; before the own checks ran, the clone moved to
commit ea12439, which changes only the flat timing and clock hierarchy
scripts, their tests and the records. Every figure of the flow and of
sign-off equals the first release build's (runs P30 and T44).

![Routed eight-partition top](runs/fcu8_top_routed.png)

The routed top of release 2.0 (run T44, equal to T45); the routed partition
is in `runs/fcu8_partition_routed.png`.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks; setup +13.4 ps at SS, hold +0.7 ps at FF; `--release` PASS, 28 checks (run P30) | run P32 |
| Top sign-off | SIGNOFF PASS, func and shift, SS and FF | SIGNOFF PASS, 28 checks; setup +14.3 ps at SS, hold +10.0 ps at FF | run T45 |
| Threshold flavours | no SLVT | 0 SLVT in both netlists and GDS; LVT 22.1% of the partition's cells, 7.3% of the top's own | Vt census, runs P32 and T45 |
| Partition throughput (N = 6) | >= 425 vector passes / 1000 cycles | 464.3 | sign-off bench, run P32 |
| Unit throughput (8K120, N = 6) | >= 279.3 vectors / 1000 cycles | 384.7 (the plan expected 353 from 425 passes a partition) | sign-off bench, run T45 |
| Line and branch coverage | >= 90% | partition 99.9% / 99.6%, top 99.9% / 98.9% | sign-off coverage check |
| Mutants | survivors get a better test | top 96.7% killed; survivors 11, 91 and 92 change no output in any cycle (Surviving mutants record, section 2) | sign-off mutants check |
| Partition outline | 19,100 to 20,300 um^2, near-square | 142.56 x 140.40 um, 20,015 um^2, 1.02:1 | floorplan check, run P32 |
| Partition utilisation | 53% | 51.9% | floorplan check, run P32 |
| Top outline | <= 195,000 um^2, 1.9 to 2.1:1 | 613.44 x 301.32 um, 184,842 um^2, 2.04:1 | floorplan check, run T45 |
| Channels | <= 12 um | 4.32 um in a row, 11.88 um between the rows | floorplan check, run T45 |
| Scan chains | 8 per partition, 4 at the top, <= 800 flops, 68 ports | 8 x 627 per partition; top 3 core chains of at most 773 and 1 fabric chain of 261; shift simulation passes on all 68 chains | scan shift check, run T45 |
| Insertion delay, skew through both levels | <= 600 ps, <= 100 ps at SS | 574.8 ps, 68.5 ps | clock hierarchy check, run T45 |
| Partition clock pins | <= 320 ps from the port, within 10 ps | **331.1 ps** (missed after three trunk trials, runs T44 to T46), spread 3.2 ps | clock hierarchy check, run T45 |
| Partition tree | mean leaf <= 230 ps, skew <= 30 ps | mean register 229.0 ps behind the pin, register skew 28.6 ps | clock hierarchy check, run T45 |
| Top registers | between the partitions' earliest and mean leaves | mean 538.6 ps; 2,301 of 2,323 between the earliest leaf (506.3 ps) and the mean leaf (558.4 ps) | clock hierarchy check, run T45 |
| Flat timing | met | func setup +12.2 ps at SS, func hold +3.6 ps at FF, shift setup +1,457.1 ps, shift hold +3.6 ps | flat timing check, run T45 |
| Static IR drop | 3% (0.75% partition, 2.25% top) | VDD 0.486 + 1.300 = 1.786%, VSS 0.468 + 1.292 = 1.759% | IR share check, runs P32 and T45 |
| Partition hold (aim) | >= 6 ps at FF | 0.7 ps alone (13.7 ps in run P28); flat hold through both levels +3.6 ps | runs P32 and T45 |

Both levels of release 2.0 give SIGNOFF PASS. Release 2.0 is not closed: the partition clock pins miss their budget, and that item stands in `signoff/pending`. Every other own check passes.

- The partition clock pins arrive at 331.1 ps, 11 ps over their 320 ps
  budget (row 14 of the review of the eight-partition unit). The balanced
  route to every pin is 672 um, and three trunks (BUFx16f repeaters every
  150 um, BUFx24 every 110 um, and BUFx16f on 0.12 to 0.16 um wide wires)
  did not reach the budget. The item stands in `signoff/pending`. The whole
  hierarchy stays at 574.8 ps of insertion and 68.5 ps of skew.
- The partition alone keeps 0.7 ps of hold at FF on its fill inputs,
  short of the 6 ps aimed at. Through both levels, where the top's drivers
  replace the partition's port budgets, flat hold is +3.6 ps.
- Two own checks were corrected in this release and now measure what the
  specification budgets. Flat timing counts the port budgets from the
  top's own registers, as the top's sign-off does; counted from the mean of
  every register of the flat design, a partition register, it read
  -3.9 ps of setup on ten `out_bwd_ready` paths (run T44). The clock
  hierarchy check judges the partition's mean and skew over its registers,
  as the budget's derivation does; with the banks, which are clocked a
  stage early by design, it read 64.9 ps of skew (run T44).
- The top's `--release` run was not finished on this build.
- Release 1.x was built and signed off again on the changed files (runs P31, T42 and T43), and every figure equals release 1.1.2's. That rebuild ran the own checks before their correction. A second rebuild at commit ea12439 (run T47, five threads) reached the repeater ECO top, where the corrected checks pass: flat setup +11.2 ps and hold +6.6 ps (+8.0 ps before the correction), insertion 565.0 ps and skew 92.1 ps. Its sign-off had not finished when this was written.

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
