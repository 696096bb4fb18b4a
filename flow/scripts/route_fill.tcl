source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables route
load_design 5_2_fixes_routed.odb 5_1_grt.sdc
source [file join [file dirname [info script]] stage_summary.tcl]
source [file join [file dirname [info script]] routed_parasitics.tcl]
set_propagated_clock [all_clocks]

if {![design_is_routed]} {
  utl::error FLW 872 "route_repair: nets are left unrouted after the repair"
}
# The database is written before the extraction for the summary, which orders every net's wires
# again with the pins in the path; written that way, 31 stubs of 3 nm on M2 were missing from the
# GDS of t19r4 (runs/trial-19.rst).
filler_placement $::env(FILL_CELLS)
check_placement
orfs_write_db $::env(RESULTS_DIR)/5_3_fillcell.odb

routed_parasitics $::env(RESULTS_DIR)/5_2_fixes_routed.spef
stage_summary route_repair "after repair and routing"
