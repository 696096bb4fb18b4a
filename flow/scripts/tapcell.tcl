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

tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
