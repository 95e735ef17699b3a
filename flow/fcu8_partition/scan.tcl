# ============================================================================
# scan.tcl
# fcu8_partition scan flops and eight placed chains
# ============================================================================

source [file dirname [file dirname [file normalize [info script]]]]/fcu_partition/scan.tcl

# ----------------------------------------------------------------------------
# Scan input hold
# ----------------------------------------------------------------------------
# The partition's worst hold paths run from its scan inputs to the first
# flop of each chain, and routed they kept only 4.1 ps at FF (run P27)
# after the repair at global route had left them 20 ps. A second buffer on
# each scan input adds its delay to all of them. Shift runs at 10 ns, and
# functional mode holds scan_en at 0, so setup has room.
foreach port $in_ports {
    set port_net [[[ord::get_db_block] findBTerm $port] getNet]
    set loads [lmap iterm [$port_net getITerms] {$iterm getInst}]
    if {[llength $loads] != 1} {
        error "scan: $port drives [llength $loads] cells, its port buffer alone expected"
    }
    set net [[[lindex $loads 0] findITerm Y] getNet]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [$net getName] \
        -buffer_name [regsub -all {\W} ${port}_hold _] -net_name [regsub -all {\W} ${port}_hold_net _]
}
set_placement_padding -global -left 1 -right 1
detailed_placement
global_connect
check_placement -verbose
check_stage_health
estimate_parasitics -placement
report_stage_timing $report_dir/scan_timing.txt
save_stage scan
