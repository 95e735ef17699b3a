# ============================================================================
# fcu_top_eco.sdc
# fcu_top transition limit of the repeater ECO
# ============================================================================

# The partition's views carry no transition limit on their inputs, so the
# kit's table end of 320 ps is set on every pin of the top.
set_max_transition 320 [current_design]
