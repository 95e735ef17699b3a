# ============================================================================
# fcu_top.toml
# Sign-off configuration of the top level
# ============================================================================
include = ["signoff/fcu_top.limits.toml", "signoff/fcu_top.common.toml"]

[files]
synth = "build/fcu_top/synth.v"
odb   = "build/fcu_top_finish/eco.odb"
gds   = "build/fcu_top_finish/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/fcu_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fcu_top.sdc"]


# ----------------------------------------------------------------------------
# Transition limit
# ----------------------------------------------------------------------------
# The kit's tables end at 320 ps, and the partition's views carry no limit
# of their own, so every pin of the top is held to that end.
[timing]
max_slew_ns = 0.32
