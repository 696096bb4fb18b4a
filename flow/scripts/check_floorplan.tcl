source [file join [file dirname [info script]] pin_order.tcl]

# TARGETS
set utilization_pct 52.0                   ;# starting utilization, within a point
set band_um 44.0                           ;# between the north and the south row
set east_column_um 38.0                    ;# free of macros, about
set south_row_start_um 40.0                ;# from the core's west edge, about
set about_um 2.0                           ;# what "about" allows
set channel_um {fakeram_256x128 24.0 fakeram_256x64 12.0}
set slvt_pct 35.0
set top_signal_layer M7
set supply_layers {M8 M9}

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}
proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# STARTING UTILIZATION
# The synthesized netlist gives the cell area that the outline was derived from.
set synthesized [odb::dbDatabase_create]
odb::read_db $synthesized $::env(SYNTH_ODB)
set cell_area 0.0
set macro_area 0.0
foreach inst [[[$synthesized getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set start [expr {100 * ($cell_area + $macro_area) / $core_area}]
puts [format "utilization: %.0f um2 of cells and %.0f um2 of macros in %.0f um2 of core, %.2f%%" $cell_area $macro_area $core_area $start]
if {abs($start - $utilization_pct) > 1.0} {
  fail [format "starting utilization %.2f%% is not within a point of %.0f%%" $start $utilization_pct]
}

# PLACEMENT
set unplaced {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} { lappend unplaced [$inst getName] }
}
if {[llength $unplaced]} {
  fail "[llength $unplaced] instances are not placed: [lrange $unplaced 0 4]"
}
# A global placement is not legalized yet, so its legality is left to the later stages, and its
# cells do not sit on the follow-pins.
set legal [expr {![info exists ::env(CHECK_LEGALITY)] || $::env(CHECK_LEGALITY)}]
if {!$legal} {
  puts "NOTE legality and the cells' supply pins not checked: [file tail $::env(CHECK_ODB)] is a global placement"
} elseif {[catch { check_placement -verbose } message]} {
  fail "check_placement: $message"
}

# SUPPLIES
foreach net {VDD VSS} {
  if {[catch { check_power_grid -net $net {*}[expr {$legal ? {} : {-floorplanning}}] } message]} {
    fail "$net: $message"
  }
}

# MACROS
# Rows west to east: buffer bank 1 and the context pairs on the north edge, the replay pair and
# buffer bank 0 on the south edge. In each pair the pin edges face each other across the channel.
set rows {north {} south {}}
set order {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  if {[regexp {^u_buffer\.bank_g\\?\[1\\?\]\.lane_g\\?\[(\d+)\\?\]\.u_sram\.u_ram$} $name -> lane]} {
    dict set order $name [list north [expr {$lane}]]
  } elseif {[regexp {^u_ctx_pipe\.bank_g\\?\[(\d+)\\?\]\.u_sram\.u_ram$} $name -> bank]} {
    dict set order $name [list north [expr {8 + $bank}]]
  } elseif {[regexp {^u_atomic\.bank_g\\?\[(\d+)\\?\]\.u_sram\.u_ram$} $name -> bank]} {
    dict set order $name [list south [expr {$bank}]]
  } elseif {[regexp {^u_buffer\.bank_g\\?\[0\\?\]\.lane_g\\?\[(\d+)\\?\]\.u_sram\.u_ram$} $name -> lane]} {
    dict set order $name [list south [expr {2 + $lane}]]
  } else {
    fail "macro $name has no place in the floorplan"
  }
}
dict for {name place} $order {
  lassign $place side index
  dict set rows $side $index [$block findInst $name]
}
foreach side {north south} expected {12 10} {
  if {[dict size [dict get $rows $side]] != $expected} {
    fail "the $side row holds [dict size [dict get $rows $side]] macros, not $expected"
  }
}

set manufacturing_grid [[ord::get_db_tech] getManufacturingGrid]
set blockages {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} { lappend blockages [$blockage getBBox] }
}
foreach side {north south} orientations {{MY R0} {R180 MX}} {
  set row [lmap index [lsort -integer [dict keys [dict get $rows $side]]] { dict get $rows $side $index }]
  set previous ""
  set index 0
  foreach inst $row {
    set box [$inst getBBox]
    set name [$inst getName]
    set expected [lindex $orientations [expr {$index % 2}]]
    if {[$inst getOrient] ne $expected} {
      fail "macro $name is [$inst getOrient], not $expected"
    }
    if {$side eq "north" && [$box yMax] != [$core yMax]} {
      fail "macro $name is not flush with the core's top edge"
    }
    if {$side eq "south" && [$box yMin] != [$core yMin]} {
      fail "macro $name is not flush with the core's bottom edge"
    }
    if {[$box xMin] % $manufacturing_grid || [$box yMin] % $manufacturing_grid} {
      fail "macro $name is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax]} {
      fail "macro $name is outside the core"
    }
    if {[um [expr {[$core xMax] - [$box xMax]}]] < $east_column_um - $about_um} {
      fail "macro $name reaches into the east column"
    }
    if {$previous ne ""} {
      set gap [um [expr {[$box xMin] - [[$previous getBBox] xMax]}]]
      if {$index % 2} {
        # Second macro of a pair: the channel lies between the two, under a hard blockage.
        set width [dict get $channel_um [[$inst getMaster] getName]]
        if {abs($gap - $width) > 0.01} {
          fail [format "macro $name faces its pair across %.3f um, not %.1f" $gap $width]
        }
        set channel [list [[$previous getBBox] xMax] [$box yMin] [$box xMin] [$box yMax]]
        set covered 0
        foreach area $blockages {
          if {[$area xMin] <= [lindex $channel 0] && [$area yMin] <= [lindex $channel 1]
              && [$area xMax] >= [lindex $channel 2] && [$area yMax] >= [lindex $channel 3]} {
            set covered 1
          }
        }
        if {!$covered} {
          fail "the channel west of macro $name has no hard placement blockage"
        }
        foreach rowobj [$block getRows] {
          set rbox [$rowobj getBBox]
          if {[$rbox xMax] > [lindex $channel 0] && [$rbox xMin] < [lindex $channel 2]
              && [$rbox yMax] > [lindex $channel 1] && [$rbox yMin] < [lindex $channel 3]} {
            fail "row [$rowobj getName] runs into the channel west of macro $name"
            break
          }
        }
      } elseif {abs($gap) > 0.001} {
        fail [format "macro $name does not abut the pair west of it (gap %.3f um)" $gap]
      }
    }
    set previous $inst
    incr index
  }
  if {$side eq "south" && [llength $row]} {
    set start [um [expr {[[[lindex $row 0] getBBox] xMin] - [$core xMin]}]]
    if {abs($start - $south_row_start_um) > $about_um} {
      fail [format "the south row starts at x = %.2f um, not about %.0f" $start $south_row_start_um]
    }
  }
}

# BAND
# Where a north and a south macro share an x span, the band between them is at least band_um.
set lowest_band inf
foreach top [dict values [dict get $rows north]] {
  foreach bottom [dict values [dict get $rows south]] {
    set upper [$top getBBox]
    set lower [$bottom getBBox]
    if {[$upper xMax] <= [$lower xMin] || [$lower xMax] <= [$upper xMin]} continue
    set band [um [expr {[$upper yMin] - [$lower yMax]}]]
    set lowest_band [expr {min($lowest_band, $band)}]
    if {$band < $band_um} {
      fail [format "macros [$top getName] and [$bottom getName] leave a band of %.2f um" $band]
    }
  }
}
puts [format "band: at least %.2f um" $lowest_band]

# PINS
# Each port is on its edge, on one of that edge's two layers, in the order file's sequence.
set edges [read_pin_order $::env(PIN_ORDER_FILE)]
set expected {}
dict for {side edge} $edges {
  foreach group [dict get $edge groups] {
    foreach name [lindex $group 2] { dict set expected $name [list $side [dict get $edge layers]] }
  }
}
set sequence {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  if {![dict exists $expected $name]} {
    fail "port $name is not in the pin order"
    continue
  }
  lassign [dict get $expected $name] side layers
  set pins [$bterm getBPins]
  if {[llength $pins] != 1 || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
    fail "port $name is not placed as one pin"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  switch -- $side {
    west  { set on_edge [expr {[$box xMin] == [$die xMin]}]; set along [$box yMin] }
    east  { set on_edge [expr {[$box xMax] == [$die xMax]}]; set along [$box yMin] }
    north { set on_edge [expr {[$box yMax] == [$die yMax]}]; set along [$box xMin] }
  }
  if {!$on_edge || $layer ni $layers} {
    fail "port $name is on $layer at ([um [$box xMin]], [um [$box yMin]]), not on the $side edge on [join $layers { or }]"
  }
  dict lappend sequence $side [list $along $name]
}
dict for {side edge} $edges {
  set listed {}
  foreach group [dict get $edge groups] { lappend listed {*}[lindex $group 2] }
  set placed [lmap pair [lsort -integer -index 0 [dict get $sequence $side]] { lindex $pair 1 }]
  if {$placed ne $listed} {
    fail "the $side edge does not follow the pin order"
  }
}

# SCAN
# Every flop is a scan flop on scan_en, except the reset synchronizers, which stay out of the chains.
# The enable reaches them through the buffer tree that repair adds.
set scan_enable [[$block findBTerm scan_en] getNet]
proc buffered_from {net} {
  while {$net ne "NULL" && [$net getBTermCount] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} { return $net }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}
set flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr flops
    if {[buffered_from [[$inst findITerm SE] getNet]] ne $scan_enable} {
      fail "scan flop [$inst getName] has its SE pin off scan_en"
    }
    if {[[$inst findITerm SI] getNet] eq "NULL"} {
      fail "scan flop [$inst getName] has no SI connection"
    }
  } elseif {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
    if {![regexp {^DFFASRHQN} $master] || ![regexp {^u_[a-z]+_reset\.stages} [$inst getName]]} {
      fail "flop [$inst getName] ($master) is not a scan flop"
    }
  } elseif {[string match ICG* $master] && [buffered_from [[$inst findITerm SE] getNet]] ne $scan_enable} {
    fail "clock gate [$inst getName] has its test enable off scan_en"
  }
}
puts "scan: $flops scan flops"

# CHAINS
# Each scan_out leads back through SI pins to the scan_in of the same number. Chains 0 to 14 hold
# core-clock flops and chain 15 fabric-clock flops, the core chains within two flops of each other.
# A scan flop on no chain must be a synchronizer stage with its SI tied off.
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    if {[$net getBTermCount] > 0} { return [[lindex [$net getBTerms] 0] getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    set master [[$driver getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } elseif {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } else {
      return ""
    }
  }
  return ""
}
proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}
proc upstream_net {net} {
  while {$net ne "NULL"} {
    set driver [driver_inst $net]
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} { return $net }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}
set chained {}
set core_lengths {}
for {set chain 0} {$chain < 16} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  set net [upstream_net [$port getNet]]
  set length 0
  set clocks {}
  while {$net ne "NULL" && [driver_inst $net] ne ""} {
    set flop [driver_inst $net]
    if {![string match SDFH* [[$flop getMaster] getName]] || [dict exists $chained [$flop getName]]} {
      break
    }
    dict set chained [$flop getName] $chain
    dict set clocks [clock_port $flop] 1
    incr length
    set net [upstream_net [[$flop findITerm SI] getNet]]
  }
  set start [expr {$net eq "NULL" || [$net getBTermCount] == 0 ? "" : [[lindex [$net getBTerms] 0] getName]}]
  set clock [expr {$chain == 15 ? "fabric_clk" : "core_clk"}]
  if {$start ne "scan_in\[$chain\]"} {
    fail "scan chain $chain does not lead back to scan_in\[$chain\] (stops after $length flops)"
  } elseif {[dict keys $clocks] ne [list $clock]} {
    fail "scan chain $chain has flops on [join [dict keys $clocks] {, }], not only $clock"
  }
  if {$chain < 15} { lappend core_lengths $length }
  puts "chain $chain: $length flops on [join [dict keys $clocks] {, }]"
}
set core_lengths [lsort -integer $core_lengths]
if {[lindex $core_lengths end] - [lindex $core_lengths 0] > 2} {
  fail "core chains hold [lindex $core_lengths 0] to [lindex $core_lengths end] flops"
}
# A synchronizer's second stage is named after the net it drives, so it is found as the flop whose D
# comes from a first stage through buffers or inverters.
proc register_behind {net} {
  while {$net ne "NULL"} {
    set driver [driver_inst $net]
    if {$driver eq ""} { return "" }
    set master [[$driver getMaster] getName]
    if {![regexp {^(BUF|HB|INV)} $master]} { return [$driver getName] }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}
set left_out 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [dict exists $chained [$inst getName]]} continue
  incr left_out
  set first [expr {[string match *_sync.first* [$inst getName]]}]
  set second [string match *_sync.first* [register_behind [[$inst findITerm D] getNet]]]
  set driver [driver_inst [[$inst findITerm SI] getNet]]
  if {!($first || $second) || $driver eq "" || ![string match TIE* [[$driver getMaster] getName]]} {
    fail "scan flop [$inst getName] is on no chain"
  }
}
puts "chains: [dict size $chained] flops on 16 chains, $left_out synchronizer flops left out"

# THRESHOLD VOLTAGES
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
set share [expr {100.0 * $slvt / max($cells, 1)}]
puts [format "threshold voltage: %d of %d cells SLVT, %.1f%%" $slvt $cells $share]
if {$share > $slvt_pct} {
  fail [format "%.1f%% of the cells are SLVT, more than %.0f%%" $share $slvt_pct]
}

# ROUTING LAYERS
# Signals stay on M7 and below; M8 and M9 carry the supplies only.
if {$::env(MAX_ROUTING_LAYER) ne $top_signal_layer} {
  fail "the flow routes signals up to $::env(MAX_ROUTING_LAYER), not $top_signal_layer"
}
set top_level [[[ord::get_db_tech] findLayer $top_signal_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      set supply [expr {[[$bterm getNet] getSigType] in {POWER GROUND}}]
      if {!$supply && [$layer getRoutingLevel] > $top_level} {
        fail "port [$bterm getName] has a pin on [$layer getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      set level [[$wire getTechLayer] getRoutingLevel]
      if {!$supply && $level > $top_level} {
        fail "signal net [$net getName] has a special wire on [[$wire getTechLayer] getName]"
        break
      }
      if {$supply} { dict set supply_found [[$wire getTechLayer] getName] 1 }
    }
  }
}
foreach layer $supply_layers {
  if {![info exists supply_found] || ![dict exists $supply_found $layer]} {
    fail "the grid has no straps on $layer"
  }
}

if {$failures} {
  puts "FLOORPLAN FAIL: $failures problems"
  exit 1
}
puts "FLOORPLAN PASS"
