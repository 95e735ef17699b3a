# ============================================================================
# chain_short.tcl
# Chain 0 stitched through two scan flops only
# ============================================================================

read_db $::env(IN_ODB)
set block  [ord::get_db_block]
set master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_R]

set first  [odb::dbInst_create $block $master case_scan_first]
set second [odb::dbInst_create $block $master case_scan_second]
set link   [odb::dbNet_create $block case_scan_link]
set output [odb::dbNet_create $block case_scan_out]

[$first findITerm SI] connect [[$block findBTerm {scan_in[0]}] getNet]
[$first findITerm QN] connect $link
[$second findITerm SI] connect $link
[$second findITerm QN] connect $output

# The RTL ties every scan output to one net, so the port gets a net of its own.
set port [$block findBTerm {scan_out[0]}]
$port disconnect
$port connect $output

write_db $::env(OUT_ODB)
