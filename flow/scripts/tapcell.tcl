set block [ord::get_db_block]
cut_rows -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# CHANNEL ROWS
# The pin channels carry routing only, so the rows under their blockages go.
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set area [$blockage getBBox]
    if {[$box xMax] > [$area xMin] && [$box xMin] < [$area xMax] && [$box yMax] > [$area yMin] && [$box yMin] < [$area yMax]} {
      odb::dbRow_destroy $row
      incr removed
      break
    }
  }
}
utl::info FLW 840 "tapcell: $removed row segments removed from the pin channels"

# SHORT ROWS
# The macro halos leave row pieces at the channel mouths. One narrower than the M5 strap pitch can
# fall between two straps, and its rails would then reach no supply, so it goes too.
set strap_pitch [expr {round($::env(M5_STRAP_PITCH_UM) * [$block getDbUnitsPerMicron])}]
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] - [$box xMin] < $strap_pitch} {
    odb::dbRow_destroy $row
    incr removed
  }
}
utl::info FLW 841 "tapcell: $removed row segments narrower than the strap pitch removed"

tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
