# ============================================================================
# fcu8_partition.sdc
# Partition timing constraints, func and shift modes
# ============================================================================

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Sign-off sets SIGNOFF_MODE and the test controls are then held. The flow
# sets nothing, times func and leaves scan_en free, so shift paths get hold
# repair too. scan_mode is static in every mode, so the flow holds it at 0.
if {[info exists ::SIGNOFF_MODE]} {
    set sdc_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set sdc_mode $::env(SIGNOFF_MODE)
} else {
    set sdc_mode flow
}
if {$sdc_mode ni {flow func shift}} {
    error "fcu8_partition.sdc: unknown mode $sdc_mode"
}

# ----------------------------------------------------------------------------
# core_clk
# ----------------------------------------------------------------------------
set core_period [dict get {flow 1122 func 1122 shift 10000} $sdc_mode]

create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 34 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------
if {$sdc_mode eq "func"} {
    # Functional mode: scan shift off, so the chains carry no data
    set_case_analysis 0 [get_ports scan_en]
    # Functional mode: test bypasses off
    set_case_analysis 0 [get_ports scan_mode]
} elseif {$sdc_mode eq "shift"} {
    # Shift mode: every chain shifts for the whole test
    set_case_analysis 1 [get_ports scan_en]
    # Shift mode: test bypasses on, as in the top's shift mode
    set_case_analysis 1 [get_ports scan_mode]
} else {
    # Flow: test bypasses off, scan_en left free
    set_case_analysis 0 [get_ports scan_mode]
}

# ----------------------------------------------------------------------------
# Drivers, loads and derates
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# The end of the kit's slew tables, also carried by the views' inputs
set_max_transition 320 [current_design]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM has only a typical view, so it carries 10% instead of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Every partition port is registered inside, and the top drives and
# samples the ports from channel registers balanced to the partition's mean
# leaf arrival. Of the 1088 ps left after setup uncertainty, the top gets
# 450 ps (clock-to-output of about 50 ps, up to 60 um of channel wire with
# two repeaters, and margin for the mirrored south row) and the partition
# keeps 638 ps for its port buffer, wire and setup. Minimum delays are 0 to
# keep hold margin at the port registers. Scan ports take the same budget in
# func and 40% of the 10 ns period in shift.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]

set port_budget [dict get {flow 450 func 450 shift 4000} $sdc_mode]
set data_inputs  [all_inputs -no_clocks]
set data_outputs [all_outputs]

set_input_delay  {*}$core_edge -max $port_budget $data_inputs
set_input_delay  {*}$core_edge -min 0            $data_inputs
set_output_delay {*}$core_edge -max $port_budget $data_outputs
set_output_delay {*}$core_edge -min 0            $data_outputs
