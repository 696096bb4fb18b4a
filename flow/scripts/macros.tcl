set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# MACROS BY NAME
# Generate blocks may come out with escaped brackets, so both spellings are matched.
set context {}
set replay {}
set buffer_north {}
set buffer_south {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  if {[regexp {^u_ctx_pipe\.bank_g\\?\[(\d+)\\?\]\.u_sram\.u_ram$} $name -> bank]} {
    dict set context $bank $inst
  } elseif {[regexp {^u_atomic\.bank_g\\?\[(\d+)\\?\]\.u_sram\.u_ram$} $name -> bank]} {
    dict set replay $bank $inst
  } elseif {[regexp {^u_buffer\.bank_g\\?\[(\d+)\\?\]\.lane_g\\?\[(\d+)\\?\]\.u_sram\.u_ram$} $name -> bank lane]} {
    if {$bank == 1} { dict set buffer_north $lane $inst } else { dict set buffer_south $lane $inst }
  } else {
    utl::error FLW 830 "macro $name has no place in the floorplan"
  }
}
foreach {group count} {context 4 replay 2 buffer_north 8 buffer_south 8} {
  if {[dict size [set $group]] != $count} {
    utl::error FLW 831 "expected $count macros in $group, found [dict size [set $group]]"
  }
}

# ROWS, WEST TO EAST
# North: buffer bank 1, then the context pairs. South: the replay pair, then buffer bank 0.
set north {}
set south {}
foreach key [lsort -integer [dict keys $buffer_north]] { lappend north [dict get $buffer_north $key] }
foreach key [lsort -integer [dict keys $context]] { lappend north [dict get $context $key] }
foreach key [lsort -integer [dict keys $replay]] { lappend south [dict get $replay $key] }
foreach key [lsort -integer [dict keys $buffer_south]] { lappend south [dict get $buffer_south $key] }

# Pins are on the macro's west edge. The first macro of a pair is mirrored so that the two pin
# edges face across the channel; pairs abut back to back. Global routing of trial 9 overflowed
# mostly in the three 16 um channels of the 256x128 pairs, so those are 24 um wide.
proc channel {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set width [dict get {fakeram_256x128 24.0 fakeram_256x64 12.0} [[$inst getMaster] getName]]
  return [expr {round($width * $dbu)}]
}

proc row_length {row} {
  set length 0
  foreach {west east} $row {
    incr length [expr {[[$west getMaster] getWidth] + [channel $west] + [[$east getMaster] getWidth]}]
  }
  return $length
}

set north_start [expr {[$core xMax] - round($::env(EAST_COLUMN_UM) * $dbu) - [row_length $north]}]
set south_start [expr {[$core xMin] + round($::env(SOUTH_ROW_START_UM) * $dbu)}]
if {$north_start < [$core xMin] || $south_start + [row_length $south] > [$core xMax] - round($::env(EAST_COLUMN_UM) * $dbu)} {
  utl::error FLW 832 "the macro rows do not fit west of the east column"
}

# PLACEMENT AND CHANNEL BLOCKAGES
# North macros are flush with the core's top edge, south macros with its bottom edge and flipped,
# so that the read data pins at the macro's low end face the band in both rows.
set channels {}
foreach side {north south} {
  if {$side eq "north"} {
    lassign [list $north $north_start MY R0] row x orient_west orient_east
  } else {
    lassign [list $south $south_start R180 MX] row x orient_west orient_east
  }
  foreach {west east} $row {
    set height [[$west getMaster] getHeight]
    set y [expr {$side eq "north" ? [$core yMax] - $height : [$core yMin]}]
    foreach inst [list $west $east] orient [list $orient_west $orient_east] {
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      set x [expr {$x + [[$inst getMaster] getWidth] + ($inst eq $west ? [channel $west] : 0)}]
    }
    set channel_west [[$west getBBox] xMax]
    set channel_east [[$east getBBox] xMin]
    odb::dbBlockage_create $block $channel_west $y $channel_east [expr {$y + $height}]
    lappend channels [list $channel_west $channel_east]
  }
}

# BAND
# Wherever a north and a south macro share an x span, the band between them is MIN_BAND_UM at least.
foreach top $north {
  foreach bottom $south {
    set top_box [$top getBBox]
    set bottom_box [$bottom getBBox]
    if {[$top_box xMax] <= [$bottom_box xMin] || [$bottom_box xMax] <= [$top_box xMin]} continue
    set band [expr {([$top_box yMin] - [$bottom_box yMax]) / double($dbu)}]
    if {$band < $::env(MIN_BAND_UM)} {
      utl::error FLW 833 "[$top getName] and [$bottom getName] leave a band of $band um"
    }
  }
}
utl::info FLW 834 [format "macros: north row from x = %.2f um, south row from x = %.2f um, %d channels blocked" \
  [expr {$north_start / double($dbu)}] [expr {$south_start / double($dbu)}] [llength $channels]]
