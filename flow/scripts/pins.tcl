source [file join [file dirname [info script]] pin_order.tcl]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set edges [read_pin_order $::env(PIN_ORDER_FILE)]

# EVERY PORT ONCE
set listed {}
dict for {side edge} $edges {
  foreach group [dict get $edge groups] { lappend listed {*}[lindex $group 2] }
}
set ports {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  lappend ports [$bterm getName]
}
set missing [lmap name $ports { expr {$name in $listed ? [continue] : $name} }]
set unknown [lmap name $listed { expr {$name in $ports ? [continue] : $name} }]
set repeated [lmap name [lsort $listed] { expr {[llength [lsearch -all -exact $listed $name]] > 1 ? $name : [continue]} }]
if {[llength $missing] || [llength $unknown] || [llength $repeated]} {
  utl::error FLW 801 "pin order: missing [lrange $missing 0 9], unknown [lrange $unknown 0 9], repeated [lrange [lsort -unique $repeated] 0 9]"
}

# PLACE BY EDGE
# Pins keep 5 um from the corners and sit on their layer's tracks. North pins stay off the pin
# channels, since a pin above a channel draws its cells into the channel's blockage.
set die [$block getDieArea]
set corner [expr {5 * $dbu}]
set pin_length [expr {round(0.2 * $dbu)}]

set north_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMax] == [[$block getCoreArea] yMax]} {
    lappend north_macros [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
  }
}
set north_macros [lsort -integer -index 0 $north_macros]

proc track_position {block layer position horizontal} {
  set grid [$block findTrackGrid $layer]
  lassign [expr {$horizontal ? [$grid getGridPatternY 0] : [$grid getGridPatternX 0]}] origin count step
  set index [expr {max(0, min($count - 1, round(double($position - $origin) / $step)))}]
  return [expr {$origin + $index * $step}]
}

# Pins over the north row sit above macro bodies, never above a channel, and clear of the middle
# group by 2 um: an "over" group before the middle group in the file takes the row west of it, one
# after it the row east of it.
proc middle_span {edges dbu die north_macros} {
  if {![dict exists $edges north]} { return {} }
  foreach group [dict get $edges north groups] {
    lassign $group anchor pitch names
    if {$anchor ne "middle"} continue
    set pitch [expr {$pitch * $dbu}]
    set centre [expr {([$die xMin] + [$die xMax]) / 2}]
    foreach macro $north_macros {
      if {[lindex $macro 0] <= $centre && $centre <= [lindex $macro 1]} {
        set centre [expr {([lindex $macro 0] + [lindex $macro 1]) / 2}]
      }
    }
    set half [expr {([llength $names] - 1) * $pitch / 2}]
    return [list [expr {$centre - $half}] [expr {$centre + $half}]]
  }
  return {}
}

proc over_positions {count low high north_macros inset} {
  set spans {}
  set total 0.0
  foreach macro $north_macros {
    set west [expr {max($low, [lindex $macro 0] + $inset)}]
    set east [expr {min($high, [lindex $macro 1] - $inset)}]
    if {$east <= $west} continue
    lappend spans [list $west $east]
    set total [expr {$total + $east - $west}]
  }
  if {$total <= 0} { return {} }
  set positions {}
  for {set slot 0} {$slot < $count} {incr slot} {
    set left [expr {($slot + 0.5) * $total / $count}]
    foreach span $spans {
      lassign $span west east
      if {$left <= $east - $west} {
        lappend positions [expr {round($west + $left)}]
        break
      }
      set left [expr {$left - ($east - $west)}]
    }
  }
  return $positions
}

set middle [middle_span $edges $dbu $die $north_macros]

dict for {side edge} $edges {
  set horizontal [expr {$side in {west east}}]
  if {$horizontal} {
    set low [expr {[$die yMin] + $corner}]
    set high [expr {[$die yMax] - $corner}]
  } else {
    set low [expr {[$die xMin] + $corner}]
    set high [expr {[$die xMax] - $corner}]
  }
  set layers [lmap name [dict get $edge layers] { $tech findLayer $name }]
  set index 0
  set used {}
  set seen_middle 0
  foreach group [dict get $edge groups] {
    lassign $group anchor pitch names
    set count [llength $names]
    set positions {}
    switch -- $anchor {
      over {
        if {$side ne "north" || ![llength $middle]} {
          utl::error FLW 804 "pin order: an over group needs the north edge and a middle group"
        }
        set gap [expr {2 * $dbu}]
        if {$seen_middle} {
          set span [list [expr {[lindex $middle 1] + $gap}] [lindex $north_macros end 1]]
        } else {
          set span [list [lindex $north_macros 0 0] [expr {[lindex $middle 0] - $gap}]]
        }
        set positions [over_positions $count {*}$span $north_macros $dbu]
        if {[llength $positions] != $count} {
          utl::error FLW 802 "pin order: the over group of the $side edge does not fit"
        }
        set first [lindex $positions 0]
        set pitch 1
      }
      spread {
        set pitch [expr {double($high - $low) / $count}]
        set first [expr {$low + $pitch / 2}]
      }
      west {
        set pitch [expr {double([lindex $north_macros 0 0] - $low) / $count}]
        set first [expr {$low + $pitch / 2}]
      }
      east {
        set pitch [expr {double($high - [lindex $north_macros end 1]) / $count}]
        set first [expr {[lindex $north_macros end 1] + $pitch / 2}]
      }
      middle {
        set pitch [expr {$pitch * $dbu}]
        set centre [expr {([$die xMin] + [$die xMax]) / 2}]
        foreach macro $north_macros {
          if {[lindex $macro 0] <= $centre && $centre <= [lindex $macro 1]} {
            set centre [expr {([lindex $macro 0] + [lindex $macro 1]) / 2}]
          }
        }
        set first [expr {$centre - ($count - 1) * $pitch / 2}]
        set seen_middle 1
      }
    }
    if {![llength $positions]} {
      for {set slot 0} {$slot < $count} {incr slot} { lappend positions [expr {round($first + $slot * $pitch)}] }
    }
    if {$pitch <= 0 || [lindex $positions 0] < $low || [lindex $positions end] > $high} {
      utl::error FLW 802 "pin order: the $anchor group of the $side edge does not fit"
    }

    set slot 0
    foreach name $names {
      set layer [lindex $layers [expr {$index % 2}]]
      set along [track_position $block $layer [lindex $positions $slot] $horizontal]
      if {[dict exists $used [$layer getName],$along]} {
        utl::error FLW 803 "pin order: $name and [dict get $used [$layer getName],$along] share a track"
      }
      dict set used [$layer getName],$along $name
      set width [expr {[$layer getWidth] / double($dbu)}]
      set length [expr {$pin_length / double($dbu)}]
      switch -- $side {
        west  { set location [list [expr {[$die xMin] / double($dbu)}] [expr {$along / double($dbu)}]] }
        east  { set location [list [expr {[$die xMax] / double($dbu)}] [expr {$along / double($dbu)}]] }
        north { set location [list [expr {$along / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] }
      }
      set size [expr {$horizontal ? [list $length $width] : [list $width $length]}]
      place_pin -pin_name $name -layer [$layer getName] -location $location -pin_size $size -force_to_die_boundary
      incr index
      incr slot
    }
  }
}
