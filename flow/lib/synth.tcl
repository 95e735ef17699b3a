# ============================================================================
# synth.tcl
# Yosys synthesis of one level
# ============================================================================

yosys -import

set flow_dir  [file dirname [file dirname [file normalize [info script]]]]
set level     $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
source $flow_dir/lib/kit.tcl
source $flow_dir/$level/setup.tcl

file mkdir $build_dir

# ----------------------------------------------------------------------------
# Libraries and macros
# ----------------------------------------------------------------------------
set map_libs [kit_libs ss $synth_flavours]
foreach lib [kit_libs ss] {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}
foreach lib $synth_macro_libs {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# ----------------------------------------------------------------------------
# Read and elaborate
# ----------------------------------------------------------------------------
# The sizing defines come from the level's design file, which the sign-off
# command's simulations read too, so both build the same unit.
package require json
set channel [open $root_dir/designs/$level.json]
set design_json [json::json2dict [read $channel]]
close $channel
set slang_args [list --top $design -D SYNTHESIS --keep-hierarchy --ignore-assertions]
if {[dict exists $design_json defines]} {
    dict for {name value} [dict get $design_json defines] {
        lappend slang_args -D $name=$value
    }
}
foreach module $synth_blackboxes {
    lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$rtl_files

# Initial values are dropped, since no flop of the kit can hold one.
setattr -unset init

hierarchy -check -top $design

# ----------------------------------------------------------------------------
# Coarse synthesis and kept hierarchy
# ----------------------------------------------------------------------------
# Large units keep their boundary, so timing repair sees them whole and
# their cells keep the module name. Small glue is flattened into its parent.
# A top keeps each register as the RTL names it, so that sign-off can pair
# its registers with the RTL's: no FSM recoding (the configuration
# crossing's state register came out one-hot), and arrays held in
# registers are mapped a word at a time ahead of synthesis, since port
# widening merged the eight-partition scheduler's eight 4-bit credit
# counts into two 16-bit words.
if {[info exists synth_rtl_registers] && $synth_rtl_registers} {
    yosys proc
    opt_clean
    memory -nowiden
    synth -top $design -nofsm -run :fine
} else {
    synth -top $design -run :fine
}

# Library cells and black boxes count as one gate each, as the cost estimate
# has no figure for an instanced black box.
setattr -mod -set gate_cost_equivalent 1 =A:liberty_cell =A:blackbox
keep_hierarchy -min_cost $synth_keep_cost
synth -top $design -flatten -booth -run coarse:fine

# Kogge-Stone carry trees in place of the ripple default
synth -top $design -extra-map +/choices/kogge-stone.v -noabc -run fine:check

opt -purge

# Registers take the name of the signal they drive, so timing reports
# point back to the RTL. Tcl's own rename hides the Yosys command.
yosys rename -wire {t:$_*DFF*} {t:$_*dff*}

# ----------------------------------------------------------------------------
# Flops
# ----------------------------------------------------------------------------
set dont_use_args {}
foreach cell $synth_flop_dont_use {
    lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty [lindex [lsearch -all -inline $map_libs *SEQ_RVT*] 0] {*}$dont_use_args
opt

# ----------------------------------------------------------------------------
# Logic mapping for delay
# ----------------------------------------------------------------------------
setundef -zero

set constraint_file $build_dir/abc.constr
set channel [open $constraint_file w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_R"
puts $channel "set_load 3.9"
close $channel

set abc_args [list -script $flow_dir/lib/abc_delay.script -constr $constraint_file]
foreach lib $map_libs {
    lappend abc_args -liberty $lib
}
foreach cell $dont_use_cells {
    lappend abc_args -dont_use $cell
}

# ABC takes every module input as arriving at the clock edge, and the
# project's script maps for area within the depth it is given. A kept
# module whose paths start at a macro output is mapped first by the
# stock delay script against the cycle less the macro's access time, and
# the rest of the design afterwards, since abc leaves mapped cells alone.
foreach {module target} $synth_abc_module_targets {
    if {[catch {yosys select -assert-any $module}]} {
        error "synth: no kept module $module for its own delay target"
    }
    yosys select -clear
    abc {*}[lrange $abc_args 2 end] -D $target $module
}
abc {*}$abc_args -D $synth_abc_target

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf BUFx2_ASAP7_75t_R A Y
opt_clean -purge

# ----------------------------------------------------------------------------
# Checks, reports and netlist
# ----------------------------------------------------------------------------
tee -o $build_dir/synth_check.txt check -mapped
set stat_args {}
foreach lib [concat [kit_libs ss] $synth_macro_libs] {
    lappend stat_args -liberty $lib
}
tee -q -o $build_dir/synth_stat.json stat -json -top $design {*}$stat_args

write_verilog -noexpr -noattr -nohex -nodec $build_dir/synth.v

# Slang gives a black box the generate variables of its RTL as parameters,
# which the netlist readers further down refuse, so they are dropped.
set channel [open $build_dir/synth.v]
set netlist [read $channel]
close $channel
foreach module $synth_blackboxes {
    regsub -all "$module #\\((\\s*\\.\\w+\\(\[^()\]*\\),?)*\\s*\\) " $netlist "$module " netlist
}
set channel [open $build_dir/synth.v w]
puts -nonewline $channel $netlist
close $channel
