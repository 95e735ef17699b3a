# ============================================================================
# fcu_top.sdc
# Top-level timing constraints, func and shift modes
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
    error "fcu_top.sdc: unknown mode $sdc_mode"
}

# ----------------------------------------------------------------------------
# core_clk
# ----------------------------------------------------------------------------
set core_period [dict get {flow 1122 func 1122 shift 10000} $sdc_mode]

create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 34 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# ----------------------------------------------------------------------------
# fab_clk
# ----------------------------------------------------------------------------
# In shift both clocks run at 10 ns with the same waveform, so the timer
# treats them as one test source and times the chain links between the
# domains like any other path.
set fab_period [dict get {flow 2500 func 2500 shift 10000} $sdc_mode]

create_clock -name fab_clk -period $fab_period [get_ports fab_clk]
set_clock_uncertainty -setup 75 [get_clocks fab_clk]
set_clock_uncertainty -hold  8  [get_clocks fab_clk]

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------
if {$sdc_mode eq "func"} {
    # Functional mode: scan shift off, so the chains carry no data
    set_case_analysis 0 [get_ports scan_en]
    # Functional mode: reset synchronisers in normal use
    set_case_analysis 0 [get_ports scan_mode]
} elseif {$sdc_mode eq "flow"} {
    # Flow: reset synchronisers in normal use, scan_en left free
    set_case_analysis 0 [get_ports scan_mode]
    # Flow: scan_en is held at 0 in functional mode and switches only at the
    # 10 ns shift period, so its setup at the core period is not a path.
    # Its hold stays timed, so the flow repairs shift hold.
    set_false_path -setup -from [get_ports scan_en]
    # Flow: chain links into scan inputs shift at 10 ns alone, and functional
    # mode holds scan_en at 0, so their setup at the core period is not a
    # path either. Their hold stays timed as above.
    set_false_path -setup -to [get_pins -quiet */SI]
} elseif {$sdc_mode eq "shift"} {
    # Shift mode: every chain shifts for the whole test
    set_case_analysis 1 [get_ports scan_en]
    # Shift mode: raw resets bypass the synchronisers
    set_case_analysis 1 [get_ports scan_mode]
}

# ----------------------------------------------------------------------------
# Drivers, loads and derates
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# The end of the kit's slew tables, on every net and on the partitions' pins
set_max_transition 320 [current_design]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# SRAMs are seen only when the partitions are read flat. Their view is
# typical only, so they carry 10% instead of 5%.
set typical_only [get_lib_cells -quiet */fakeram_256x64]
if {[llength $typical_only]} {
    set_timing_derate -early -cell_delay 0.90 $typical_only
    set_timing_derate -late  -cell_delay 1.10 $typical_only
}

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set fab_edge  [at_mean_arrival fab_clk]

# Shift gives every port 40% of the test period.
proc budget {functional} {
    upvar 1 sdc_mode sdc_mode
    expr {$sdc_mode eq "shift" ? 4000 : $functional}
}

# West streams
set west_inputs  [get_ports {in_fwd_valid in_fwd_data[*] in_bwd_valid in_bwd_data[*]}]
set west_outputs [get_ports {in_fwd_ready in_bwd_ready}]
set_input_delay  {*}$core_edge -max [budget 505] $west_inputs
set_input_delay  {*}$core_edge -min 0            $west_inputs
set_output_delay {*}$core_edge -max [budget 505] $west_outputs
set_output_delay {*}$core_edge -min 0            $west_outputs

# East streams
set east_inputs  [get_ports {out_fwd_ready out_bwd_ready}]
set east_outputs [get_ports {out_fwd_valid out_fwd_data[*] out_bwd_valid out_bwd_data[*]}]
set_input_delay  {*}$core_edge -max [budget 617] $east_inputs
set_input_delay  {*}$core_edge -min 0            $east_inputs
set_output_delay {*}$core_edge -max [budget 617] $east_outputs
set_output_delay {*}$core_edge -min 0            $east_outputs

# AHB-Lite, interrupt and fabric reset
set fab_inputs  [get_ports {fab_rst_n fab_hsel fab_haddr[*] fab_htrans[*] fab_hwrite
                            fab_hsize[*] fab_hwdata[*] fab_hready}]
set fab_outputs [get_ports {fab_hrdata[*] fab_hreadyout fab_hresp fab_irq}]
set_input_delay  {*}$fab_edge -max [budget 1000] $fab_inputs
set_input_delay  {*}$fab_edge -min 0             $fab_inputs
set_output_delay {*}$fab_edge -max [budget 1000] $fab_outputs
set_output_delay {*}$fab_edge -min 0             $fab_outputs

# Core reset and test controls come from the chip's controller beside the
# clock generator at the south-west corner, so they get the west budget.
set control_inputs [get_ports {core_rst_n scan_en scan_mode}]
set_input_delay  {*}$core_edge -max [budget 505] $control_inputs
set_input_delay  {*}$core_edge -min 0            $control_inputs

# Scan data carries nothing outside shift, where it has 4 ns. In the other
# modes it gets a nominal 10 ps outside the block, because the partitions'
# scan pins lie on the die's north and south edges, where the top has no
# row, and their wires to the scan ports took 900 ps of the period.
# The top's chain 3 holds the fabric flops alone (flow/fcu_top/scan.tcl),
# so its two ports count from the fabric clock's edge and every other scan
# port from the core clock's.
set fabric_scan_inputs  [get_ports {scan_in[3]}]
set fabric_scan_outputs [get_ports {scan_out[3]}]
set scan_inputs  {}
set scan_outputs {}
foreach port [get_ports {scan_in[*] scan_out[*]}] {
    set name [get_full_name $port]
    if {$name in {scan_in[3] scan_out[3]}} continue
    if {[string match scan_in* $name]} { lappend scan_inputs $port } else { lappend scan_outputs $port }
}
set_input_delay  {*}$core_edge -max [budget 10] $scan_inputs
set_input_delay  {*}$core_edge -min 0           $scan_inputs
set_output_delay {*}$core_edge -max [budget 10] $scan_outputs
set_output_delay {*}$core_edge -min 0           $scan_outputs
set_input_delay  {*}$fab_edge  -max [budget 10] $fabric_scan_inputs
set_input_delay  {*}$fab_edge  -min 0           $fabric_scan_inputs
set_output_delay {*}$fab_edge  -max [budget 10] $fabric_scan_outputs
set_output_delay {*}$fab_edge  -min 0           $fabric_scan_outputs

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------
if {$sdc_mode ne "shift"} {
    # Core to fabric: status synchronisers and the configuration acknowledge.
    # The clocks are asynchronous, so the path is bounded to one core period
    # to keep multi-bit data within one sampling window.
    set_max_delay 1122 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
    # Fabric to core: configuration request and data held stable during the
    # handshake. Bounded as above.
    set_max_delay 1122 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
}
if {$sdc_mode eq "func"} {
    # Core to fabric: the hold check has no meaning between unrelated edges
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
    # Fabric to core: hold dropped as above
    set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]
} else {
    # Shift, and the flow: scan_en holds SE at 1 on every scan flop, whose
    # output is then !(SE ? SI : D), so no D pin is observed while the
    # chains shift. The fabric tree reaches its flops about 390 ps before
    # the core tree, so the functional paths from fabric flops into core
    # flops' D pins would read that as a hold miss that cannot occur. Their
    # hold is dropped; their setup keeps the shift period, and every chain
    # link into SI keeps both checks. The scan shift simulation drives D from
    # the functional logic while it shifts and checks every chain bit.
    # The synchroniser stages are on no chain, so their D pins keep the
    # hold check of shift. The flow times it too, and repairs it like any
    # other hold miss: both clocks start at the same edge in shift, and the
    # flow's clocks, whose periods share the edge at 0, give the same check.
    set core_flops {}
    foreach flop [all_registers -clock core_clk -cells] {
        dict set core_flops [get_full_name $flop] 1
    }
    set shift_d_pins {}
    foreach flop [get_cells -quiet -filter "ref_name =~ SDFH*"] {
        if {[dict exists $core_flops [get_full_name $flop]]} {
            lappend shift_d_pins [get_pins -of_objects $flop -filter "lib_pin_name == D"]
        }
    }
    # The exception starts at the fabric registers and at the fabric reset
    # port and ends at core flops' D pins only, so that every fabric input
    # port keeps its hold check. Before scan is inserted there is no scan
    # flop, and so no such path.
    if {[llength $shift_d_pins]} {
        # Shift: hold of fabric-to-core functional paths into unobserved D pins
        set_false_path -hold -from [concat [all_registers -clock fab_clk -clock_pins] [get_ports fab_rst_n]] -to $shift_d_pins
    }
}
