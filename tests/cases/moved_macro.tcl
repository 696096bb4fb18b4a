read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# CONTEXT BANK 1 TEN MICRONS DOWN
foreach inst [$block getInsts] {
  if {[regexp {^u_ctx_pipe\.bank_g\\?\[1\\?\]\.u_sram\.u_ram$} [$inst getName]]} {
    set location [$inst getLocation]
    $inst setPlacementStatus PLACED
    $inst setLocation [lindex $location 0] [expr {[lindex $location 1] - 10 * [$block getDbUnitsPerMicron]}]
    $inst setPlacementStatus FIRM
  }
}
write_db $::env(BAD_ODB)
