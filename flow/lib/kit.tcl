# ============================================================================
# kit.tcl
# ASAP7 views and cell choices, RVT and LVT
# ============================================================================

set kit_dir $::env(KIT_DIR)
set lib_dir $kit_dir/lib/NLDM

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------
set tech_lef  $kit_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $kit_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $kit_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef]
set sram_lef  $kit_dir/lef/fakeram_256x64.lef
set sram_lib  $lib_dir/fakeram_256x64.lib
set sram_name fakeram_256x64

# ----------------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------------
# RVT comes first everywhere, so flops, ties and clock buffers are RVT.
set vt_flavours {RVT LVT}

proc kit_libs {corner {flavours {}}} {
    global lib_dir vt_flavours
    if {$flavours eq ""} { set flavours $vt_flavours }
    set tag [dict get {ss SS ff FF tt TT} $corner]
    set files {}
    foreach vt $flavours {
        foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                       OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib
                       SIMPLE_%s_%s_nldm_211120.lib.gz} {
            set path $lib_dir/asap7sc7p5t_[format $group $vt $tag]
            if {![file exists $path]} { error "kit: missing Liberty view $path" }
            lappend files $path
        }
    }
    return $files
}

# ----------------------------------------------------------------------------
# Cell choices
# ----------------------------------------------------------------------------
set tie_high  {TIEHIx1_ASAP7_75t_R H}
set tie_low   {TIELOx1_ASAP7_75t_R L}
set tap_cell  TAPCELL_ASAP7_75t_R
set hold_cell BUFx2_ASAP7_75t_R
set fill_cells {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R
                DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx4_ASAP7_75t_R
                DECAPx6_ASAP7_75t_R DECAPx10_ASAP7_75t_R}

# Flops stay on RVT DFFHQNx1 to x3, whose scan twins are SDFHx1 to x3.
# DFFHQx4 and the other flop types have no twin and must never appear.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ*
                    DHL* DLL* DFFASRHQN* DFFHQN*_ASAP7_75t_L}

# The reset synchronisers need the one asynchronous flop of the kit.
set synth_flop_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ*
                         DHL* DLL* DFFHQNx2* DFFHQNx3*}
