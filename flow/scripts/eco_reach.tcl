# The reach of a set of nets: their guides and the cells on them, indexed by 5 um tiles. Every box
# is entered in each tile within margin of it.
proc reach_build {nets margin} {
  set ::reach [dict create]
  set ::reach_tile [expr {5 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set ::reach_boxes 0
  foreach net $nets {
    set boxes [lmap guide [$net getGuides] { $guide getBox }]
    foreach iterm [$net getITerms] { lappend boxes [[$iterm getInst] getBBox] }
    foreach box $boxes {
      set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      for {set tx [expr {([$box xMin] - $margin) / $::reach_tile}]} {$tx <= ([$box xMax] + $margin) / $::reach_tile} {incr tx} {
        for {set ty [expr {([$box yMin] - $margin) / $::reach_tile}]} {$ty <= ([$box yMax] + $margin) / $::reach_tile} {incr ty} {
          dict lappend ::reach "$tx $ty" $corners
        }
      }
      incr ::reach_boxes
    }
  }
}

proc reach_size {} {
  return $::reach_boxes
}

# Whether a box comes within grow of the reach, for grow up to the margin it was built with.
proc within_reach {x1 y1 x2 y2 grow} {
  for {set tx [expr {$x1 / $::reach_tile}]} {$tx <= $x2 / $::reach_tile} {incr tx} {
    for {set ty [expr {$y1 / $::reach_tile}]} {$ty <= $y2 / $::reach_tile} {incr ty} {
      if {![dict exists $::reach "$tx $ty"]} continue
      foreach box [dict get $::reach "$tx $ty"] {
        lassign $box bx1 by1 bx2 by2
        if {$x1 <= $bx2 + $grow && $x2 >= $bx1 - $grow && $y1 <= $by2 + $grow && $y2 >= $by1 - $grow} {
          return 1
        }
      }
    }
  }
  return 0
}
