# fcu8_top: the specification's limits for the top of the eight-partition
# derivative (N at most 6)
kind = "block"
kit = "asap7"
cells = 24000                        # twice the planned 12,000 outside the partitions

[limits]
ir_drop_pct = 2.25                   # the top's share of the 3% static drop

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# clocks, functional
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.122
uncertainty_ns = [0.008, 0.034]

[[timing.clock]]
name = ["fab_clk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

# clocks, scan shift
[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.034]

[[timing.clock]]
name = ["fab_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

# west streams: inputs and ready output
[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 0.505]
output_ns = [0.0, 0.505]

# east streams: outputs and ready input
[[timing.port]]
name = ["out_*"]
modes = ["func"]
input_ns = [0.0, 0.617]
output_ns = [0.0, 0.617]

# AHB-Lite and interrupt
[[timing.port]]
name = ["fab_*"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# drivers and loads at every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# 8K120 with six iterations: 1920 x 1080 x 120 / 891 MHz = 279.3 vectors per 1000 cycles
[[goal]]
figure = "bench_vectors_per_kcycle"
min = 279.3

# outline about 2:1 around eight partitions of at most 20,300 um2 (142.5 um
# square) in two rows of four, channels of at most 12 um, 15 um port strips:
# 636 x 306 um
[[goal]]
figure = "die_area_um2"
max = 195000
