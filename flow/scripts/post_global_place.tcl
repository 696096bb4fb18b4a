# READ PATH RELEASE
# The read path's cells were held only through global placement, so that legalization and repair
# treat them like any other cell.
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

source [file join [file dirname [info script]] scan_chains.tcl]
