# ============================================================================
# fcu_partition.toml
# Sign-off configuration of one hardened partition
# ============================================================================
include = "signoff/fcu_partition.limits.toml"
design  = "designs/fcu_partition.json"
patience = 3

[files]
synth = "build/fcu_partition/synth.v"
odb   = "build/fcu_partition/final.odb"
gds   = "build/fcu_partition/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/fcu_partition.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fcu_partition.sdc"]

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
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped to scan flops and stitched by placement after synthesis"
