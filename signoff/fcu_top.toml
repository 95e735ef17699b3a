# ============================================================================
# fcu_top.toml
# Sign-off configuration of the top level
# ============================================================================
include = ["signoff/fcu_top.limits.toml", "signoff/fcu_top.common.toml"]

[files]
synth = "build/fcu_top/synth.v"
odb   = "build/fcu_top/eco.odb"
gds   = "build/fcu_top/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/fcu_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fcu_top.sdc"]

