# ============================================================================
# constraints_mean.sdc
# Test case port delays from the mean clock arrival
# ============================================================================

set sdc_mode [expr {[info exists ::SIGNOFF_MODE] ? $::SIGNOFF_MODE : "func"}]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name core_clk -period [dict get {func 1122 shift 10000} $sdc_mode] [get_ports core_clk]
set_clock_uncertainty -setup 34 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

create_clock -name fab_clk -period [dict get {func 2500 shift 10000} $sdc_mode] [get_ports fab_clk]
set_clock_uncertainty -setup 75 [get_clocks fab_clk]
set_clock_uncertainty -hold  8  [get_clocks fab_clk]

# ----------------------------------------------------------------------------
# Drivers, loads and derates
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set fab_edge  [at_mean_arrival fab_clk]
set_input_delay  {*}$core_edge 200 [get_ports in_data]
set_output_delay {*}$core_edge 200 [get_ports out_data]
set_input_delay  {*}$fab_edge  200 [get_ports fab_in]
set_output_delay {*}$fab_edge  200 [get_ports fab_out]
