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

The routed top (run T17, the release build): six partitions of 166.32 x
120.96 um in two rows of three around the central channel, the stream ports
and scheduler in the west strip, the merge and output ports in the east
strip.

## Targets and results

Layout and sign-off figures of both levels come from one `make signoff` at
eight threads in a clean clone (runs P23 and T17, the release record),
which ran at commit db828f9 after a first invocation at commit 5e0b850 was
stopped; the two commits differ in `runs/signoff.csv` alone, which no stage
reads. Figures that rest on the SRAM's typical-only view or its 2.5 mW power
estimate are estimates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks pass; setup +11.2 ps at SS, hold +3.4 ps at FF | run P23 |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks pass; setup +14.5 ps at SS, hold +7.1 ps at FF, in func and shift | run T17 |
| Threshold flavours | no SLVT | 0 SLVT in both netlists and GDS; LVT 22.3% of the partition's cells, 8.6% of the top's own | Vt census, runs P23 and T17 |
| Warp lookup, own read to weight | <= 9 cycles | 8 cycles, checked by an assertion on every pass-0 position of every partition run | partition bench |
| Partition throughput | >= 425 vector passes / 1000 cycles | 506 | sign-off bench |
| Unit throughput (8K120) | >= 279.3 vectors / 1000 cycles | 361.2 | sign-off bench |
| Line and branch coverage | >= 90% | partition 99.9% / 99.6%, top 99.9% / 98.9%; mutants killed 86.7% and 93.3% | sign-off coverage check |
| Partition outline | 19,100 to 20,300 um^2 | 166.32 x 120.96 um, 20,118 um^2 | run P23 |
| Partition utilisation | 53% after routing | 52.4% | floorplan check, run P23 |
| Partition size | about 52,000 cells (the specification's revised figure) | 53,763 cells (52,741 synthesised), 5,016 registers | run P23 |
| Top outline | <= 153,000 um^2, about 2:1 | 537.84 x 262.44 um, 141,151 um^2, 2.05:1 | run T17 |
| Channels | <= 12 um | 4.32 um in a row, 11.88 um between the rows | floorplan check |
| Scan chains | 8 per partition, 4 at the top, <= 800 flops | 8 x 627 per partition; top 3 x 718-719 core, 1 x 261 fabric; shift simulation passes on all 52 chains | scan shift check |
| Insertion delay, skew | <= 600 ps, <= 100 ps through the hierarchy | 575.5 ps and 90.3 ps at SS through both levels; partition pins 282.3 to 290.4 ps; partition alone 253.7 ps and 26.2 ps | clock hierarchy check |
| Flat timing | met | func setup +11.2 ps at SS, func hold +4.6 ps at FF, shift setup +1,386.5 ps, shift hold +4.6 ps | flat timing check |
| Static IR drop | 3% (0.75% partition, 2.25% top) | VDD 0.409% + 1.334% = 1.743%, VSS 0.423% + 1.677% = 2.099% | IR share check |

## Status

Both levels are signed off: the release build gave SIGNOFF PASS for the
partition and the top, and every own check passed. Only SIGNOFF PASS
counts. The release bars (`signoff run --release`) pass at both levels
on the build's databases. `signoff/pending` is empty. The release is
tagged `v1.0`; the
tagged commit adds only records and documents to the built commit db828f9,
and the IR share check's power guard (commit aa47e35), which passes on the
build's reports when run by hand. The RTL is frozen at commit cd29bce
(specification, section 14).

Closed by the release build, against the first one (runs P21 and T15):

- Partition setup, -8.3 ps at SS, now +11.2 ps: the ECO's last stage puts
  the RVT cells of each endpoint's worst path under 12 ps on their LVT
  twins, which moves no wire.
- Top setup (-0.4 ps) and shift hold at three synchroniser first stages
  (-292 ps): the flow now times hold from the fabric into the core as shift
  does, and repairs it a second time with scan_mode at 1.
- Two scan_mode pins over the slew limit (0.49 ns): the partitions'
  scan_mode pins are fed by repeater chains along the bands.
- The top's VSS drop, 2.259% against 2.25%, now 1.677%: M8 straps at half
  the M9 pitch.
- Clock skew through both levels, 112.1 ps, now 90.3 ps: the top's late
  register leaves are on LVT.

Open, none of them a sign-off item:

- Partition hold is +3.4 ps at FF, below the 4 to 6 ps of margin that flat
  timing was expected to take; flat hold passes at +4.6 ps. The worst
  paths are input ports whose cells are already RVT.
- The configuration nets from the top to the far partitions reach 0.8 ns
  of transition at SS at the partition pin. The partition's views carry no
  slew limit, so no check judges them. Whether the views' tables reach
  that slew, or are extrapolated, was not checked.
- The top's worst clock pin slew is 57.7 ps at TT against 60 ps.
- Row 22 of the design review (the workload figure counts schedule passes)
  has no fix in this release.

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
| `make` | both levels to GDS: the partition with its clock slew and threshold-swap ECO and its views for the top, then the top with its setup, hold, slew, scan_mode and threshold-swap ECO, each stage redone only when the content of its inputs changes |
| `make handoff` | the hand-off views of both levels in `build/handoff/` (GDS, LEF, Liberty at SS and FF, Verilog, one SPEF a level, `func` and `shift` SDC), the Vt census, the read-back of each file by the tool that consumes it, and the manifest |
| `make handoff-views` | the same from the databases as they stand, without rebuilding them |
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
| `scripts/check_floorplan.sh LEVEL` | utilisation, top aspect and channels, keep-outs, pin sides, macro orientation, chains and layers |
| `python3 scripts/vt_census.py` | threshold flavours in the final netlist and GDS, the top's own cells apart from the partition |
| `scripts/handoff_readback.sh DIR` | reads each hand-off file back in KLayout, OpenROAD or OpenSTA |

Each of them is seen to fail on bad inputs in `tests/`.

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
| `runs/release-1.0.rst` | the clean `make signoff` of the release |
