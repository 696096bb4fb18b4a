set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CELL AND MACRO AREA
set cell_area 0.0
set macro_area 0.0
set heights {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend heights [expr {[$master getHeight] / double($dbu)}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# At RTL freeze the measured cell area is written into FROZEN_CELL_AREA_UM2, so the outline stays put.
if {[info exists ::env(FROZEN_CELL_AREA_UM2)] && $::env(FROZEN_CELL_AREA_UM2) ne ""} {
  utl::info FLW 811 [format "outline: %.0f um2 of cells measured, %s um2 frozen" $cell_area $::env(FROZEN_CELL_AREA_UM2)]
  set cell_area $::env(FROZEN_CELL_AREA_UM2)
}

# CORE SIZE
# The synthesized cells and the macros fill UTILIZATION_PCT of a core CORE_ASPECT times as wide as
# tall. A tall macro faces a short one across the band, so the height is at least both plus the band.
set core_area [expr {($cell_area + $macro_area) * 100.0 / $::env(UTILIZATION_PCT)}]
set core_height [expr {sqrt($core_area / $::env(CORE_ASPECT))}]
set core_height [expr {max($core_height, [tcl::mathfunc::max {*}$heights] + [tcl::mathfunc::min {*}$heights] + $::env(MIN_BAND_UM))}]

set site [[lindex [[ord::get_db] getLibs] 0] findSite $::env(PLACE_SITE)]
set row_height [expr {[$site getHeight] / double($dbu)}]
set site_width [expr {[$site getWidth] / double($dbu)}]

# With a margin of four rows and a row count of 4 modulo 8, the macros that are flush with the top
# and the flipped ones flush with the bottom both have their M4 pins on tracks (0.048 um pitch).
set rows [expr {int(ceil($core_height / $row_height))}]
set rows [expr {$rows + (12 - $rows % 8) % 8}]
set core_height [expr {$rows * $row_height}]
set core_width [expr {ceil($core_area / $core_height / $site_width) * $site_width}]
set margin [expr {4 * $row_height}]

set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" [expr {2 * $margin + $core_width}] [expr {2 * $margin + $core_height}]]
utl::info FLW 810 [format "outline: %.0f um2 of cells and %.0f um2 of macros in a core of %.2f x %.2f um (%.1f%%)" \
  $cell_area $macro_area $core_width $core_height [expr {100 * ($cell_area + $macro_area) / $core_width / $core_height}]]
