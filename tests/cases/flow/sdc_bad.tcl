# ============================================================================
# sdc_bad.tcl
# Strict SDC read of a constraint that matches nothing
# ============================================================================

source flow/lib/common.tcl
load_stage placed
read_sdc_strict tests/cases/flow/unmatched_port.sdc
