# fcu8_partition: the specification's limits for one hardened partition of the
# eight-partition derivative (N at most 6)
kind = "block"
kit = "asap7"
cells = 48000                        # twice the planned 24,000

[limits]
ir_drop_pct = 0.75                   # the partition's share of the 3% static drop

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 2.5        # estimate; the SRAM model carries no power

# core clock, functional and scan shift
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.122
uncertainty_ns = [0.008, 0.034]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.034]

# sustained rate with bank conflicts: 85% of one vector per direction every two cycles
[[goal]]
figure = "bench_vector_passes_per_kcycle"
min = 425

# outline at 53% utilisation after routing, as in the six-partition unit;
# near-square so that two rows of four make a 2:1 top
[[goal]]
figure = "die_area_um2"
min = 19100
max = 20300
