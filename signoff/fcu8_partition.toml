# ============================================================================
# fcu8_partition.toml
# Sign-off of the eight-partition unit's partition
# ============================================================================
include = "signoff/fcu8_partition.limits.toml"
design  = "designs/fcu8_partition.json"
patience = 3

[timing]
max_slew_ns = 0.32

[files]
synth = "build/fcu8_partition/synth.v"
odb   = "build/fcu8_partition/eco.odb"
gds   = "build/fcu8_partition/eco.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/fcu8_partition.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fcu8_partition.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Every partition port is registered inside. The top's channel registers,
# balanced to the partition's mean leaf arrival, take 450 ps of each path and
# the partition keeps the rest.
[[timing.port]]
name      = ["*"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name = "fakeram_256x64"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["sts_oow_count[1]"]
reason = "both fields share one pass-0 pipeline, so at most one vector is flagged in a cycle; the port keeps the two-bit count that the interface defines"

[[allow]]
what   = "unread_input"
names  = ["fill_tag[5]", "scan_mode"]
reason = "a beat after a stripe's last row starts the next stripe, so the first-row mark is redundant inside the partition; the partition has no reset synchroniser for scan_mode to bypass, and both ports keep the interface that the top drives"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped to scan flops and stitched by placement after synthesis"
