set max_added 150
set max_moved 300
set shown_per_net 10
set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

proc finish {} {
  if {$::failures} {
    puts "ECO COMPARE FAIL: $::failures breaches"
    exit 1
  }
  puts "ECO COMPARE PASS"
  exit 0
}

# INPUTS
foreach name {ECO_BASE_ODB ECO_ODB} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
if {$failures} finish
foreach file [list $::env(ECO_BASE_ODB) $::env(ECO_ODB)] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}
if {$failures} finish

proc open_block {path} {
  set db [odb::dbDatabase_create]
  if {[catch { odb::read_db $db $path } message] || [$db getChip] eq "NULL"} {
    fail "cannot read $path: $message"
    finish
  }
  return [[$db getChip] getBlock]
}
set base [open_block $::env(ECO_BASE_ODB)]
set eco [open_block $::env(ECO_ODB)]
set dbu [$base getDbUnitsPerMicron]
puts "eco compare: base $::env(ECO_BASE_ODB)"
puts "eco compare: eco  $::env(ECO_ODB)"

set report ""
if {[info exists ::env(ECO_COMPARE_REPORT)] && $::env(ECO_COMPARE_REPORT) ne ""} {
  set report [open $::env(ECO_COMPARE_REPORT) w]
  puts $report "# change cell master location orientation"
}

proc note {change inst} {
  if {$::report eq ""} return
  lassign [$inst getLocation] x y
  puts $::report [format "%s %s %s %.3f %.3f %s" $change [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}] [$inst getOrient]]
}

proc place_of {inst} {
  lassign [$inst getLocation] x y
  return [format "(%.3f, %.3f) %s" [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}] [$inst getOrient]]
}

# CELL CLASSES
proc is_fill {inst} {
  return [regexp {^(FILLER|DECAP|TAPCELL)} [[$inst getMaster] getName]]
}

proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# Clock gates keep their synthesized names, so they are found by master. Any other cell that drives
# a clock net in the base belongs to the tree as well.
proc is_clock_cell {inst} {
  set name [$inst getName]
  foreach pattern {clkbuf* clkload* delaybuf* clock_root* sram_clkbuf*} {
    if {[string match $pattern $name]} { return 1 }
  }
  return [expr {[string match ICG* [[$inst getMaster] getName]] || [drives_clock $inst]}]
}

proc connections {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "-" : [$net getName]}]
  }
  return [lsort -stride 2 $pins]
}

# CELLS
set added 0
set removed 0
set moved 0
set resized 0
set base_fill 0
set eco_fill 0
set clock_cells 0
foreach inst [$base getInsts] {
  if {[is_fill $inst]} {
    incr base_fill
    continue
  }
  set name [$inst getName]
  set other [$eco findInst $name]
  set macro [[$inst getMaster] isBlock]
  set clock [expr {!$macro && [is_clock_cell $inst]}]
  incr clock_cells $clock
  if {$other eq "NULL"} {
    incr removed
    note removed $inst
    if {$macro} { fail "macro $name removed" }
    if {$clock} { fail "clock tree cell $name removed" }
    continue
  }
  if {[[$inst getMaster] getName] ne [[$other getMaster] getName]} {
    incr resized
    note resized $other
    if {$macro || $clock} {
      fail "[expr {$macro ? "macro" : "clock tree cell"}] $name changed from [[$inst getMaster] getName] to [[$other getMaster] getName]"
    }
  }
  if {[$inst getLocation] ne [$other getLocation] || [$inst getOrient] ne [$other getOrient]} {
    incr moved
    note moved $other
    if {$macro || $clock} {
      fail "[expr {$macro ? "macro" : "clock tree cell"}] $name moved from [place_of $inst] to [place_of $other]"
    }
  }
  if {$macro && [$inst getPlacementStatus] ne [$other getPlacementStatus]} {
    fail "macro $name changed from [$inst getPlacementStatus] to [$other getPlacementStatus]"
  }
  if {$clock && [connections $inst] ne [connections $other]} {
    fail "clock tree cell $name changed its connections from {[connections $inst]} to {[connections $other]}"
  }
}
foreach inst [$eco getInsts] {
  if {[is_fill $inst]} {
    incr eco_fill
    continue
  }
  set name [$inst getName]
  if {[$base findInst $name] ne "NULL"} continue
  incr added
  note added $inst
  if {[[$inst getMaster] isBlock]} {
    fail "macro $name added"
  } elseif {[is_clock_cell $inst]} {
    fail "clock tree cell $name ([[$inst getMaster] getName]) added"
  }
}
if {$report ne ""} { close $report }

puts [format "eco compare: %d cells added, %d removed, %d moved, %d resized" $added $removed $moved $resized]
puts [format "eco compare: %d clock tree cells in the base; fill, decap and tap cells %d in the base and %d in the ECO" \
  $clock_cells $base_fill $eco_fill]
if {$added > $max_added} {
  fail "$added cells added, over the limit of $max_added"
}
if {$moved > $max_moved} {
  fail "$moved cells moved, over the limit of $max_moved"
}

# PINS
proc pin_shapes {bterm} {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [$bpin getPlacementStatus] [[$box getTechLayer] getName] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [lsort $shapes]
}

set pins 0
foreach bterm [$base getBTerms] {
  incr pins
  set other [$eco findBTerm [$bterm getName]]
  if {$other eq "NULL"} {
    fail "pin [$bterm getName] removed"
  } elseif {[pin_shapes $bterm] ne [pin_shapes $other]} {
    fail "pin [$bterm getName] changed from {[pin_shapes $bterm]} to {[pin_shapes $other]}"
  }
}
foreach bterm [$eco getBTerms] {
  if {[$base findBTerm [$bterm getName]] eq "NULL"} {
    fail "pin [$bterm getName] added"
  }
}
puts "eco compare: $pins pins"

# POWER GRID
# Each special shape of a supply net is keyed by its layer or via, its box and its shape type.
proc grid_shapes {block name} {
  set shapes [dict create]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    return $shapes
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getBlockVia] ne "NULL" ? [[$box getBlockVia] getName] : [[$box getTechVia] getName]}]
      } else {
        set via [[$box getTechLayer] getName]
      }
      dict incr shapes [list $via [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$box getWireShapeType]]
    }
  }
  return $shapes
}

foreach name {VDD VSS} {
  set before [grid_shapes $base $name]
  set after [grid_shapes $eco $name]
  if {[dict size $before] == 0} {
    fail "supply net $name has no special wires in the base"
    continue
  }
  set lost {}
  set gained {}
  dict for {shape count} $before {
    set left [expr {[dict exists $after $shape] ? [dict get $after $shape] : 0}]
    if {$left < $count} { lappend lost $shape }
  }
  dict for {shape count} $after {
    set was [expr {[dict exists $before $shape] ? [dict get $before $shape] : 0}]
    if {$was < $count} { lappend gained $shape }
  }
  foreach shape [lrange $lost 0 [expr {$shown_per_net - 1}]] {
    fail "grid $name lost {$shape}"
  }
  foreach shape [lrange $gained 0 [expr {$shown_per_net - 1}]] {
    fail "grid $name gained {$shape}"
  }
  set hidden [expr {max(0, [llength $lost] - $shown_per_net) + max(0, [llength $gained] - $shown_per_net)}]
  if {$hidden} {
    fail "grid $name has $hidden more changed shapes"
    incr failures [expr {$hidden - 1}]
  }
  puts "eco compare: grid $name, [dict size $before] distinct shapes, [llength $lost] lost, [llength $gained] gained"
}

finish
