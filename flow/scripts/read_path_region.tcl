# READ REGISTER REGION
# The read register and its bank multiplexer take one 64-bit slice from each of the sixteen buffer
# macros. Left free, the placer drew them to the framer in the east column, and bank 0's read data
# then ran along the south edge over the abutted macros, where M6 is the only horizontal layer
# (runs/trial-13.rst). They are placed here in a square at the centroid of the two banks' pin
# channels and held there through global placement, so that the rest is placed around them.
# The placer's own fences diverged on this design (GPL-0305), so the cells are placed by rows.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# BANK PIN CHANNELS
# Every buffer macro faces its partner across a channel, so the pin edges give the channel centres.
set pin_x {}
set pin_y {}
set bank_rows {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {^u_buffer\.bank_g\[(\d)\]} $name -> bank]} continue
  set box [$inst getBBox]
  set orient [$inst getOrient]
  set pins_left [expr {$orient in {R0 MX}}]
  lappend pin_x [expr {$pins_left ? [$box xMin] : [$box xMax]}]
  lappend pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict lappend bank_rows $bank [$box yMin] [$box yMax]
}
if {[llength $pin_x] != 16} {
  utl::error FLW 871 "read path region: found [llength $pin_x] buffer macros, not 16"
}
set centre_x [expr {[tcl::mathop::+ {*}$pin_x] / 16}]
set south_top [tcl::mathfunc::max {*}[dict get $bank_rows 0]]
set north_bottom [tcl::mathfunc::min {*}[dict get $bank_rows 1]]
set centre_y [expr {($south_top + $north_bottom) / 2}]

# MULTIPLEXER CONE
# From each read register back through combinational cells to the macros' outputs. Wide select
# nets stop the walk, so the control logic stays free.
set max_depth 4
set max_fanout 16
set members {}
set frontier {}
foreach inst [$block getInsts] {
  if {[regexp {^beat_data\\?\[\d+\\?\]} [$inst getName]] && [[$inst getMaster] findMTerm CLK] ne "NULL"} {
    dict set members [$inst getName] $inst
    lappend frontier $inst
  }
}
set registers [dict size $members]
if {$registers != 512} {
  utl::error FLW 872 "read path region: found $registers read register bits, not 512"
}
for {set depth 0} {$depth < $max_depth} {incr depth} {
  set next {}
  foreach inst $frontier {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[[$iterm getMTerm] getName] in {SI SE CLK}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      if {[llength [$net getITerms]] > $max_fanout + 1} continue
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set source [$driver getInst]
        set master [$source getMaster]
        if {[$master isBlock] || [$master findMTerm CLK] ne "NULL"} continue
        if {[dict exists $members [$source getName]]} continue
        dict set members [$source getName] $source
        lappend next $source
      }
    }
  }
  set frontier $next
}

# SQUARE
# Sized for the cells at READ_PATH_DENSITY and centred on the channels.
set area 0
set width 0
dict for {name inst} $members {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  set width [expr {$width + [$master getWidth]}]
}
set side [expr {int(sqrt($area / $::env(READ_PATH_DENSITY)))}]
set x0 [expr {$centre_x - $side / 2}]
set y0 [expr {$centre_y - $side / 2}]
set x1 [expr {$x0 + $side}]
set y1 [expr {$y0 + $side}]

# ROWS AND TAPS
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $y0 && [$box yMax] <= $y1 && [$box xMin] <= $x0 && [$box xMax] >= $x1} {
    lappend rows $row
  }
}
set rows [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $rows]
set taken {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIXED FIRM LOCKED COVER}} continue
  set box [$inst getBBox]
  if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} continue
  lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# PLACEMENT BY ROWS
# Each row takes an equal share of the cells' width, spread evenly along it on the site grid.
set cells [lsort -dictionary [dict keys $members]]
set share [expr {double($width) / [llength $rows]}]
set next 0
foreach row $rows {
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set origin [$box xMin]
  set row_cells {}
  set row_width 0
  while {$next < [llength $cells] && ($row_width < $share || $row eq [lindex $rows end])} {
    set inst [dict get $members [lindex $cells $next]]
    lappend row_cells $inst
    incr row_width [[$inst getMaster] getWidth]
    incr next
  }
  if {![llength $row_cells]} continue
  set gap [expr {double($side - $row_width) / ([llength $row_cells] + 1)}]
  set x [expr {double($x0)}]
  foreach inst $row_cells {
    set x [expr {$x + $gap}]
    set cell_width [[$inst getMaster] getWidth]
    set left [expr {$origin + int(ceil(($x - $origin) / $site)) * $site}]
    foreach box $taken {
      lassign $box tap_x0 tap_y0 tap_x1 tap_y1
      if {$tap_y0 < [[$row getBBox] yMax] && $tap_y1 > [[$row getBBox] yMin] &&
          $left < $tap_x1 && $left + $cell_width > $tap_x0} {
        set left [expr {$origin + int(ceil(double($tap_x1 - $origin) / $site)) * $site}]
      }
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $left [[$row getBBox] yMin]
    $inst setPlacementStatus LOCKED
    set x [expr {$left + $cell_width}]
  }
}
if {$next < [llength $cells]} {
  utl::error FLW 874 "read path region: [expr {[llength $cells] - $next}] cells left over"
}
utl::info FLW 873 [format "read path region: %d cells (%d registers) held in a %.1f um square at (%.1f, %.1f)" \
  [dict size $members] $registers [expr {double($side) / $dbu}] \
  [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}]]
