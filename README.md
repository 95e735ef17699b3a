# Montbard-FCU

The flow-consistency unit (FCU) of an 8K frame-rate conversion chip. It takes
the forward and backward 4x4-block vector fields of the motion estimator on
two 128-bit valid/ready streams, weights every vector by its forward-backward
consistency, re-averages the inconsistent ones over up to five 3x3 iterations
and sends both refined fields to the interpolator. It is built on ASAP7 with
RVT and LVT cells only at 891 MHz, as six identical hardened partitions
(`fcu_partition`, eight 256x64 SRAMs each) and a top level (`fcu_top`) with
the stripe scheduler, the result merge, the stream ports and an AHB-Lite
register block on a 400 MHz fabric clock.

![Routed top](runs/fcu_top_routed.png)

The routed top (run T10): six partitions in two rows of three around the
central channel, the stream ports and scheduler in the west strip, the merge
and output ports in the east strip.

## Targets and results

The figures come from the frozen RTL (commit 70e2c29) and from the runs
named in `runs/runs.rst`; layout figures of the top are from run T10 (commit 59bc063, whose
flow scripts are those of this commit; the SDC differs only in the shift
exception named under Status). Figures that rest on the SRAM's typical-only
view are estimates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks (setup +9.3 ps, hold +13.1 ps) | run P14, `signoff run --record` |
| Top sign-off | SIGNOFF PASS | SIGNOFF FAIL: 20 pass; open slack (hold -93.8 ps FF on west input ports, setup -7.4 ps, output setup -28.6 ps), open electrical (52 pins, worst 0.725 ns), clocks (port skew 103.6 ps against 56.1 ps), constrained (50 fabric ports' hold cut by the shift exception, since changed); routing, DRC, LVS, IR and levels pass | run T10 |
| Threshold flavours | no SLVT | 0 SLVT in both netlists | sign-off runs P14, T10 |
| Partition size | about 24,000 cells | 52,166 cells, 5,627 flops | synthesis |
| Top size | about 12,000 cells | 11,141 cells, 2,427 flops | synthesis |
| Partition count | nearest 204,000 cells in all | 6 partitions (331,468 cells), N <= 5 | runs/first-synthesis.rst |
| Partition throughput | >= 425 vector passes / 1000 cycles | 506 | sign-off bench |
| Unit throughput (8K120) | >= 279.3 vectors / 1000 cycles | 361.2 | sign-off bench |
| Line and branch coverage | >= 90% | partition 99.9% / 99.1%, top 99.9% / 98.8% | sign-off coverage check |
| Partition utilisation | 53% | 53.2% placed, 58.9% routed | runs P3, P13 |
| Top outline | about 2:1 | 454.0 x 301.3 um, 1.5:1 | top floorplan |
| Scan chains | 8 per partition, 4 at the top, <= 800 flops | 8 x 703-704; top 3 x 719-720 core, 1 x 265 fabric | scan shift simulation passes on the partition (P14) and, before T9, on the stitched top |
| Insertion delay, skew | <= 600 ps, <= 100 ps through the hierarchy | top registers 763.2 ps mean, 133.0 ps spread at SS in the flow; sign-off clock skew 174.9 ps | run T10 |
| Static IR drop | 3% (0.75% partition, 2.25% top) | partition 0.46%; top VSS 1.80%, VDD 1.74% | runs P8, T10 |

## Status

The design is not signed off. The partition gives SIGNOFF PASS (run P14);
the top is routed to GDS and fails sign-off. The RTL is frozen (section 14
of the specification).

Open, each in `signoff/pending` with its figure:

- Top (run T10): hold misses by up to 93.8 ps at FF on the west input
  ports and setup by 7.4 ps (28.6 ps on one scan output); the port
  registers' clocks spread 103.6 ps about their mean against 56.1 ps; 52
  pins over the slew limit on wire buffers moved off a partition; four
  clock pins at 62.4 ps against 60 ps at TT.
- The shift-mode exception first cut the hold check of 50 fabric input
  ports (constrained check, T10). It now runs from the fabric registers and
  the fabric reset to core flops' D pins only; `signoff run --only
  constrained,slack,exceptions` on T10 with it passes constrained and
  exceptions, and its shift hold misses are the functional ones. The full
  sign-off run has not been repeated on that SDC.
- Clock insertion through the hierarchy is about 760 ps against 600 ps: the
  corner clock pin lies 500 um from the far partition pins.
- A trial with eight skew-trim rounds (run T11, not on main) cut the spread
  to 43.1 ps and setup to -4.2 ps, with hold at -77.4 ps in the flow.
- Flat timing on T10: setup -89.3 ps (a partition scan output) and hold
  -108.9 ps at FF. The clock hierarchy script: 868.4 ps insertion and
  233.2 ps skew through both levels. The scan shift of the routed top (T10)
  passes on all 52 chains.
- Partition utilisation 58.9% routed against 53%, top outline 1.5:1.
- The partition is over twice its planned cell count, and its pass-0
  pipeline takes 14 cycles against the planned nine.

A rebuild of the partition from a clean clone with `make signoff` at eight
threads reproduced run P14: the same DEF and views, and a GDS equal in
geometry. The same run stopped at the top's route stage on the DPL-0036
fixed since, so `make signoff` has not yet run to its end.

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
| `make check` | the test command: sign-off lock, design, bench, coverage and mutants of both levels, the partition flow through placement, the early sign-off runs and the project's own tests |
| `make` | both levels to GDS: the partition with its clock slew ECO and its views for the top, then the top, each stage redone only when the content of its inputs changes |
| `make handoff` | the hand-off views in `build/handoff/`: GDS, LEF, Liberty, netlists, SPEF and SDC of both levels |
| `make signoff` | `make handoff`, the sign-off command on both levels with `--record`, and every own check below |
| `make place-partition`, `make place-top` | the flow up to placement of one level |
| `make THREADS=N ...` | pins the thread count of the OpenROAD stages (8 by default) |
| `python3 model/gen_cases.py` | regenerates the test cases |

The build folder `build/` is not committed. The project's own checks cover
what the sign-off command does not measure.

| Script | Check |
|---|---|
| `scripts/scan_shift.sh LEVEL` | shifts a pattern through every scan chain of the routed netlist in Icarus and checks length, order and polarity of each chain |
| `scripts/reset_check.sh LEVEL` | four-state simulation in Icarus: no control output unknown after reset |
| `scripts/flat_timing.sh` | setup at SS and hold at FF of both netlists flat, with each partition copy's parasitics, in `func` and `shift` |
| `scripts/clock_hierarchy.sh` | core clock insertion delay and skew from the pin to every register and SRAM of both levels, at SS with 5% OCV |
| `python3 scripts/ir_share.py` | each level's static IR drop against its share, and their sum against 3% per rail |
| `scripts/check_floorplan.sh LEVEL` | utilisation, keep-outs, pin sides, macro orientation, chains and layers |
| `python3 scripts/vt_census.py` | threshold flavours in the final netlist and GDS |

Each of them is seen to fail on bad inputs in `tests/`.
