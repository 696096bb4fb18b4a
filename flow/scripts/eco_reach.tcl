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

# The share of an area that the reach covers, counted in whole tiles.
proc reach_share {area} {
  return [expr {double([dict size $::reach]) * $::reach_tile * $::reach_tile / $area}]
}

# WINDOW
# Cuts the block down to the reach of the given nets, margin around them. Cells out of reach are
# removed, every other net within reach is held as it is, and nets with nothing in reach go. Returns
# the counts of removed cells, held nets and held shapes.
proc window_cut {nets margin} {
  set block [ord::get_db_block]
  reach_build $nets $margin
  set routed [dict create]
  foreach net $nets { dict set routed [$net getName] 1 }

  set removed 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {![within_reach [$box xMin] [$box yMin] [$box xMax] [$box yMax] $margin]} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }

  set held 0
  set held_shapes 0
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $routed [$net getName]]} continue
    set wire [$net getWire]
    set kept {}
    if {$wire ne "NULL"} {
      set shapes [odb::dbWirePathItr]
      $shapes begin $wire
      while {[$shapes getNextPath $path]} {
        while {[$shapes getNextShape $path_shape]} {
          set shape [odb::dbWirePathShape_shape_get $path_shape]
          if {![within_reach [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $margin]} continue
          if {[$shape isVia]} {
            lappend kept [list [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}] {*}[$shape getViaXY]]
          } else {
            lappend kept [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
          }
        }
      }
    }
    if {![llength $kept]} {
      odb::dbNet_destroy $net
      continue
    }

    # A held net keeps its pins and becomes special, with its wires as special wires, so that its
    # shapes still merge with its pins and the router leaves it alone.
    odb::dbWire_destroy $wire
    $net clearGuides
    $net setSpecial
    set special [odb::dbSWire_create $net ROUTED]
    foreach shape $kept {
      odb::dbSBox_create $special {*}$shape NONE
    }
    incr held
    incr held_shapes [llength $kept]
  }

  # The base's pin access points belong to cell patterns that the window no longer holds all of, and
  # the router crashed updating them (SIGSEGV in dbITerm::setAccessPoint), so they are cleared and the
  # router computes its own.
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      $iterm clearPrefAccessPoints
    }
  }
  foreach point [$block getAccessPoints] {
    odb::dbAccessPoint_destroy $point
  }
  return [list $removed $held $held_shapes]
}

# CELLS UNDER WIRES
# A cell placed after routing can land under a wire of another net that meets its pins or the
# shapes inside it (the scan flops have M2 and V1 inside). The window holds that wire as fixed, and
# the router never checks a fixed wire against a fixed cell, so such a net must be rerouted with
# the touched ones. A wire counts when it comes within grow (the M2 spacing) of such a shape.
proc cell_shapes {master} {
  set shapes [lmap box [$master getObstructions] { list [[$box getTechLayer] getName] $box }]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [[$box getTechLayer] getName] $box]
      }
    }
  }
  return $shapes
}

proc nets_over_cells {cells grow} {
  set tile [expr {5 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set index [dict create]
  foreach cell $cells {
    set master [$cell getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    set origin [$cell getBBox]
    set x [$origin xMin]
    set y [$origin yMin]
    foreach shape [cell_shapes $master] {
      lassign $shape layer box
      set x1 [$box xMin]
      set y1 [$box yMin]
      set x2 [$box xMax]
      set y2 [$box yMax]
      switch [$cell getOrient] {
        R0 { set placed [list $x1 $y1 $x2 $y2] }
        MX { set placed [list $x1 [expr {$height - $y2}] $x2 [expr {$height - $y1}]] }
        MY { set placed [list [expr {$width - $x2}] $y1 [expr {$width - $x1}] $y2] }
        R180 { set placed [list [expr {$width - $x2}] [expr {$height - $y2}] [expr {$width - $x1}] [expr {$height - $y1}]] }
        default { utl::error FLW 886 "cell [$cell getName] has orientation [$cell getOrient]" }
      }
      lassign $placed x1 y1 x2 y2
      set entry [list $layer [expr {$x + $x1 - $grow}] [expr {$y + $y1 - $grow}] \
        [expr {$x + $x2 + $grow}] [expr {$y + $y2 + $grow}]]
      for {set tx [expr {[lindex $entry 1] / $tile}]} {$tx <= [lindex $entry 3] / $tile} {incr tx} {
        for {set ty [expr {[lindex $entry 2] / $tile}]} {$ty <= [lindex $entry 4] / $tile} {incr ty} {
          dict lappend index "$tx $ty" $entry
        }
      }
    }
  }

  set found {}
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    set shapes [odb::dbWirePathItr]
    $shapes begin [$net getWire]
    set hit 0
    while {!$hit && [$shapes getNextPath $path]} {
      while {!$hit && [$shapes getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        set boxes {}
        if {[$shape isVia]} {
          set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
          lassign [$shape getViaXY] vx vy
          foreach box [$via getBoxes] {
            lappend boxes [list [[$box getTechLayer] getName] [expr {$vx + [$box xMin]}] [expr {$vy + [$box yMin]}] \
              [expr {$vx + [$box xMax]}] [expr {$vy + [$box yMax]}]]
          }
        } else {
          lappend boxes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
        foreach box $boxes {
          lassign $box layer x1 y1 x2 y2
          for {set tx [expr {$x1 / $tile}]} {!$hit && $tx <= $x2 / $tile} {incr tx} {
            for {set ty [expr {$y1 / $tile}]} {!$hit && $ty <= $y2 / $tile} {incr ty} {
              if {![dict exists $index "$tx $ty"]} continue
              foreach entry [dict get $index "$tx $ty"] {
                lassign $entry cell_layer bx1 by1 bx2 by2
                if {$layer eq $cell_layer && $x1 < $bx2 && $x2 > $bx1 && $y1 < $by2 && $y2 > $by1} {
                  set hit 1
                  break
                }
              }
            }
          }
        }
      }
    }
    if {$hit} {
      lappend found $net
    }
  }
  return $found
}

# WIRES
# The shapes and the pins of a wire, by name, so that a wire copied from one database into another
# can be checked against its source.
proc wire_shapes {wire} {
  set shapes [odb::dbWirePathItr]
  $shapes begin $wire
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set found {}
  while {[$shapes getNextPath $path]} {
    while {[$shapes getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
        lappend found [list [$via getName] {*}[$shape getViaXY]]
      } else {
        lappend found [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return [lsort $found]
}

proc wire_pins {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set pins {}
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $::odb::dbWireDecoder_ITERM} {
      set iterm [$decoder getITerm]
      lappend pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
    }
  }
  return [lsort $pins]
}

# WINDOWS BY REGION
# The nets are split by region, ROUTE_REPAIR_COLUMNS by ROUTE_REPAIR_ROWS over the die, each going
# with the region that holds the centre of its guides and pins, and listed as "window net" lines.
# Windows are numbered from the south-west, row by row, and routed in that order.
proc write_windows {stage nets margin path} {
  set die [[ord::get_db_block] getDieArea]
  set columns $::env(ROUTE_REPAIR_COLUMNS)
  set rows $::env(ROUTE_REPAIR_ROWS)
  set regions [dict create]
  foreach net $nets {
    set boxes [lmap guide [$net getGuides] { $guide getBox }]
    foreach iterm [$net getITerms] { lappend boxes [[$iterm getInst] getBBox] }
    foreach bterm [$net getBTerms] { lappend boxes [$bterm getBBox] }
    if {![llength $boxes]} continue
    set x1 [lindex [lsort -integer [lmap box $boxes { $box xMin }]] 0]
    set y1 [lindex [lsort -integer [lmap box $boxes { $box yMin }]] 0]
    set x2 [lindex [lsort -integer [lmap box $boxes { $box xMax }]] end]
    set y2 [lindex [lsort -integer [lmap box $boxes { $box yMax }]] end]
    set column [expr {min($columns - 1, $columns * (($x1 + $x2) / 2 - [$die xMin]) / [$die dx])}]
    set row [expr {min($rows - 1, $rows * (($y1 + $y2) / 2 - [$die yMin]) / [$die dy])}]
    dict lappend regions [expr {$row * $columns + $column}] $net
  }

  set die_area [expr {double([$die dx]) * [$die dy]}]
  reach_build $nets $margin
  utl::info FLW 873 [format "%s: one window for all %d nets would cover %.1f%% of the die" \
    $stage [llength $nets] [expr {100 * [reach_share $die_area]}]]
  set file [open $path w]
  set window 0
  foreach index [lsort -integer [dict keys $regions]] {
    set members [dict get $regions $index]
    incr window
    foreach net $members {
      puts $file "$window [$net getName]"
    }
    reach_build $members $margin
    utl::info FLW 874 [format "%s: window %d, region %d, %d nets, covers %.1f%% of the die" \
      $stage $window $index [llength $members] [expr {100 * [reach_share $die_area]}]]
  }
  close $file
}
