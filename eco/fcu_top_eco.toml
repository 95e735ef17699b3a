# ============================================================================
# fcu_top_eco.toml
# Sign-off configuration of the top after the repeater ECO
# Kept with the repeater ECO, outside the build. The top that the build
# delivers is signed off by signoff/fcu_top.toml.
# ============================================================================
include = ["signoff/fcu_top.limits.toml", "signoff/fcu_top.common.toml"]

[files]
synth = "build/fcu_top/synth.v"
odb   = "build/fcu_top_eco/eco.odb"
gds   = "build/fcu_top_eco/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/fcu_top.sdc", "eco/fcu_top_eco.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fcu_top.sdc", "eco/fcu_top_eco.sdc"]

# ----------------------------------------------------------------------------
# Transition limit
# ----------------------------------------------------------------------------
# The kit's tables end at 320 ps, and the partition's views carry no limit
# of their own, so every pin of the top is held to that end.
[timing]
max_slew_ns = 0.32

# ----------------------------------------------------------------------------
# Frozen since the released top
# ----------------------------------------------------------------------------
# The repeaters are new cells, which the placement check does not count as
# moved, so no name is excepted. Fill is left out of the check.
[frozen]
start  = "build/fcu_top/eco.odb"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic", "placement"]
