# ============================================================================
# pdn.tcl
# fcu_top power grid, M1 to M9
# ============================================================================

source [file dirname [file dirname [file normalize [info script]]]]/lib/common.tcl

load_stage floorplan

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard-cell grid and upper straps
# ----------------------------------------------------------------------------
# Vias from M6 to M7 and from M8 to M9 are spread with -cut_pitch, because
# pdngen's default arrays break the deck's V6 and V8 spacing.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.5   -pitch 10.8 -offset 2.0
# M8 carries no signal, so its straps stand at half the M9 pitch. At the
# M9 pitch each M7 strap over a partition was fed every 25 um, and the
# drop at partition 0 came to 2.26% of VSS (run T15); with M8 straps
# added between them on that database it came to 1.70%.
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.6   -pitch 12.5 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.6   -pitch 25.0 -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Partition grid
# ----------------------------------------------------------------------------
# Each partition brings its supply pins as M6 straps, and the top's M7
# straps cross them. The grid's halo is the rows' halo in x only: with the
# rows' 0.54 um in y as well, the M5 straps stopped 0.25 um short of the
# channel's outer rails, and those two VSS rails were fed only from the
# strips' ends (37% drop at the channel's middle, run T9).
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells fcu_partition \
    -halo [list $partition_halo_x 0 $partition_halo_x 0]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn
