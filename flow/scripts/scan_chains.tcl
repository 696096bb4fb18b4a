# CHAIN PLAN
set ::scan_core_chains 15                  ;# scan_in[0:14], core_clk
set ::scan_fabric_chain 15                 ;# scan_in[15], fabric_clk
set ::scan_row_factor 1.5                  ;# row pitch over the mean flop spacing
set started [clock milliseconds]

set block [ord::get_db_block]
set ::scan_dbu [$block getDbUnitsPerMicron]

proc scan_error {id message} {
  utl::error FLW $id "scan chains: $message"
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc centre_um {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::scan_dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $::scan_dbu}]]
}

# Buffers and inverters pass a clock, an enable or a synchronizer output on through their single
# input, and a clock gate through its clock input. Any other cell ends the trace.
proc through_pin {master} {
  if {![dict exists $::scan_through $master]} {
    set lib_cell [lindex [get_lib_cells */$master] 0]
    set pin ""
    if {$lib_cell ne ""} {
      set inputs [get_lib_pins -of_objects $lib_cell -filter "direction == input"]
      set clocks [lmap lib_pin $inputs { expr {[get_property $lib_pin is_clock] ? $lib_pin : [continue]} }]
      if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
        set pin [get_name [lindex $inputs 0]]
      } elseif {[llength $clocks] == 1} {
        set pin [get_name [lindex $clocks 0]]
      }
    }
    dict set ::scan_through $master $pin
  }
  return [dict get $::scan_through $master]
}
set ::scan_through [dict create]

proc source_port {net} {
  if {[dict exists $::scan_source_of [$net getName]]} {
    return [dict get $::scan_source_of [$net getName]]
  }
  set start [$net getName]
  set port ""
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]] == 1 && [[lindex [$net getBTerms] 0] getIoType] eq "INPUT"} {
      set port [[lindex [$net getBTerms] 0] getName]
      break
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} break
    set pin [through_pin [[[$driver getInst] getMaster] getName]]
    if {$pin eq ""} break
    set net [[[$driver getInst] findITerm $pin] getNet]
    if {$net eq "NULL"} break
  }
  dict set ::scan_source_of $start $port
  return $port
}
set ::scan_source_of [dict create]

# Registers reached from a net through buffers and inverters, and the count of other loads.
proc register_loads {net} {
  set registers {}
  set others 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[dict exists $::scan_registers [$inst getName]] && [[$iterm getMTerm] getName] eq "D"} {
      lappend registers $inst
    } elseif {[through_pin $master] eq [[$iterm getMTerm] getName] && ![string match ICG* $master]} {
      set output [lindex [lmap it [$inst getITerms] { expr {[$it isOutputSignal] ? $it : [continue]} }] 0]
      lassign [register_loads [$output getNet]] more count
      lappend registers {*}$more
      incr others $count
    } else {
      incr others
    }
  }
  return [list $registers $others]
}

# REGISTERS
set ::scan_registers [dict create]
foreach cell [all_registers -edge_triggered -cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {![[$inst getMaster] isBlock]} {
    dict set ::scan_registers [$inst getName] $inst
  }
}
set scan_flops {}
set plain_flops {}
dict for {name inst} $::scan_registers {
  if {[$inst findITerm SI] ne "NULL" && [$inst findITerm SE] ne "NULL"} {
    lappend scan_flops $inst
  } else {
    lappend plain_flops $inst
  }
}
if {[llength $scan_flops] == 0} {
  scan_error 850 "the design has no scan flops"
}

# SYNCHRONIZERS
# Both stages of every synchronizer stay off the chains, so that shift never passes through a
# flop that is timed as a crossing. The second stage of a data synchronizer carries the name of
# the net it drives, so it is found from the first stage's output.
set synchronizers [dict create]
set first_stages 0
dict for {name inst} $::scan_registers {
  if {[string match *_reset.stages* $name]} {
    dict set synchronizers $name reset
  } elseif {[string match *_sync.first* $name]} {
    incr first_stages
    dict set synchronizers $name first
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      scan_error 851 "synchronizer stage $name drives nothing"
    }
    lassign [register_loads [$output getNet]] seconds others
    if {[llength $seconds] != 1 || $others != 0} {
      scan_error 852 "synchronizer stage $name drives [llength $seconds] registers and $others other pins"
    }
    dict set synchronizers [[lindex $seconds 0] getName] second
  }
}
if {$first_stages == 0} {
  scan_error 853 "no data synchronizer found"
}
foreach inst $plain_flops {
  if {![dict exists $synchronizers [$inst getName]]} {
    scan_error 854 "register [$inst getName] ([[$inst getMaster] getName]) has no scan input and is no synchronizer"
  }
}

# CLOCK DOMAINS
set core_flops {}
set fabric_flops {}
set left_out 0
foreach inst $scan_flops {
  if {[dict exists $synchronizers [$inst getName]]} {
    incr left_out
    continue
  }
  if {![$inst isPlaced]} {
    scan_error 855 "scan flop [$inst getName] is not placed, so the chains cannot be ordered"
  }
  set net [[$inst findITerm CLK] getNet]
  set clock [expr {$net eq "NULL" ? "" : [source_port $net]}]
  lassign [centre_um [$inst getBBox]] x y
  switch -- $clock {
    core_clk { lappend core_flops [list $inst $x $y] }
    fabric_clk { lappend fabric_flops [list $inst $x $y] }
    default { scan_error 856 "the clock of scan flop [$inst getName] cannot be traced to a clock port" }
  }
}
if {[llength $core_flops] + [llength $fabric_flops] + $left_out != [llength $scan_flops]} {
  scan_error 857 "[llength $core_flops] core and [llength $fabric_flops] fabric flops do not add up to [llength $scan_flops] less $left_out"
}
if {[llength $core_flops] < $::scan_core_chains || [llength $fabric_flops] == 0} {
  scan_error 858 "[llength $core_flops] core and [llength $fabric_flops] fabric flops cannot fill the chains"
}

# ORDER BY LOCATION
# Core chains take vertical stripes of equal flop count. Each chain runs down the west half of its
# stripe and back up the east half, so that both ends come back to the scan pins on the north
# edge, and serpentines through rows inside each half.
proc serpentine {flops downward pitch} {
  set ys [lmap flop $flops { lindex $flop 2 }]
  set low [tcl::mathfunc::min {*}$ys]
  set high [tcl::mathfunc::max {*}$ys]
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set row [expr {int(($downward ? $high - $y : $y - $low) / $pitch)}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $flop]
  }
  set keyed [lsort -integer -index 0 [lsort -real -index 1 $keyed]]
  return [lmap entry $keyed { lindex $entry 2 }]
}

proc order_stripe {flops} {
  set flops [lsort -real -index 1 $flops]
  set xs [lmap flop $flops { lindex $flop 1 }]
  set ys [lmap flop $flops { lindex $flop 2 }]
  set area [expr {max(1.0, ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) *
    ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]))}]
  set pitch [expr {$::scan_row_factor * sqrt($area / [llength $flops])}]
  set half [expr {[llength $flops] / 2}]
  return [concat [serpentine [lrange $flops 0 [expr {$half - 1}]] 1 $pitch] \
    [serpentine [lrange $flops $half end] 0 $pitch]]
}

set chains [dict create]
set core_flops [lsort -real -index 1 $core_flops]
set total [llength $core_flops]
set start 0
for {set chain 0} {$chain < $::scan_core_chains} {incr chain} {
  set count [expr {$total / $::scan_core_chains + ($chain < $total % $::scan_core_chains)}]
  dict set chains $chain [order_stripe [lrange $core_flops $start [expr {$start + $count - 1}]]]
  incr start $count
}
dict set chains $::scan_fabric_chain [order_stripe $fabric_flops]

# STITCH
# An SDFH has only a QN output, so every stage inverts the bit shifted through it. The tie cell on
# each scan input is removed once its net has no load left. SCAN_OUT_BUFFER buffers both ends of
# every chain.
set buffer_master [lindex $::env(SCAN_OUT_BUFFER) 0]
set buffer_in [lindex $::env(SCAN_OUT_BUFFER) 1]
set buffer_out [lindex $::env(SCAN_OUT_BUFFER) 2]
set buffer [[ord::get_db] findMaster $buffer_master]
if {$buffer eq "NULL"} {
  scan_error 859 "buffer $buffer_master not found"
}

proc attach {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    if {[llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
      set tie [[lindex [$old getITerms] 0] getInst]
      if {![string match TIE* [[$tie getMaster] getName]]} {
        scan_error 860 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] was driven by [$tie getName], not by a tie cell"
      }
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $old
    }
  }
  $iterm connect $net
}

set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $chain_file "# scan chains written by flow/scripts/scan_chains.tcl"
puts $chain_file "# chain position instance inverting"
set total_hops 0.0
set total_port_hops 0.0
set stitched 0
dict for {chain flops} $chains {
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL" || [$in_port getNet] eq "NULL" || [$out_port getNet] eq "NULL"} {
    scan_error 861 "chain $chain has no scan_in or scan_out port net"
  }
  lassign [centre_um [$in_port getBBox]] px py
  lassign [lindex $flops 0] inst x y
  set port_hops [expr {abs($px - $x) + abs($py - $y)}]
  # The first flop takes its scan input through a buffer by the pin. The flow's buffer_ports, which
  # gives every other input its buffer, runs before this hook, so the scan inputs had none, and only
  # hold repair put one on them. On trial 19 it could not on scan_in[4], which then drove its first
  # flop directly and failed sign-off's port buffer rule (runs/trial-19.rst).
  set in_buffer [odb::dbInst_create $block $buffer "scan_in_buffer_$chain"]
  $in_buffer setLocation [expr {round($px * $::scan_dbu)}] [expr {round($py * $::scan_dbu)}]
  $in_buffer setPlacementStatus PLACED
  [$in_buffer findITerm $buffer_in] connect [$in_port getNet]
  set net [odb::dbNet_create $block "scan_in_link_$chain"]
  [$in_buffer findITerm $buffer_out] connect $net
  set hops 0.0
  set position 0
  foreach flop $flops {
    lassign $flop inst x y
    if {$position > 0} {
      set hops [expr {$hops + abs($x - $last_x) + abs($y - $last_y)}]
    }
    set enable [[$inst findITerm SE] getNet]
    if {$enable eq "NULL" || [source_port $enable] ne "scan_en"} {
      scan_error 864 "scan flop [$inst getName] does not take scan_en"
    }
    attach [$inst findITerm SI] $net
    set output [$inst findITerm QN]
    set inverting 1
    if {$output eq "NULL"} {
      set output [$inst findITerm Q]
      set inverting 0
    }
    if {$output eq "NULL"} {
      scan_error 865 "scan flop [$inst getName] has neither QN nor Q"
    }
    puts $chain_file "$chain $position [$inst getName] $inverting"
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_link_${chain}_$position"]
      $output connect $net
    }
    set last_x $x
    set last_y $y
    incr position
    incr stitched
  }

  # The last flop drives its scan_out pin through a buffer of its own, to keep the pin's wire off
  # the functional net.
  set out_net [$out_port getNet]
  foreach iterm [$out_net getITerms] {
    set tie [$iterm getInst]
    if {![string match TIE* [[$tie getMaster] getName]]} {
      scan_error 862 "scan_out\[$chain\] is driven by [$tie getName], not by a tie cell"
    }
    odb::dbInst_destroy $tie
  }
  set out_buffer [odb::dbInst_create $block $buffer "scan_out_buffer_$chain"]
  $out_buffer setLocation [expr {round($last_x * $::scan_dbu)}] [expr {round($last_y * $::scan_dbu)}]
  $out_buffer setPlacementStatus PLACED
  [$out_buffer findITerm $buffer_in] connect $net
  [$out_buffer findITerm $buffer_out] connect $out_net
  lassign [centre_um [$out_port getBBox]] px py
  set port_hops [expr {$port_hops + abs($px - $last_x) + abs($py - $last_y)}]

  set clock [expr {$chain == $::scan_fabric_chain ? "fabric_clk" : "core_clk"}]
  puts [format "scan chain %2d  %-10s %5d flops  hops %9.1f um  port hops %6.1f um" \
    $chain $clock [llength $flops] $hops $port_hops]
  set total_hops [expr {$total_hops + $hops}]
  set total_port_hops [expr {$total_port_hops + $port_hops}]
}
close $chain_file

# SUMMARY
set lengths [lmap chain [dict keys $chains] { expr {$chain == $::scan_fabric_chain ? [continue] : [llength [dict get $chains $chain]]} }]
if {$stitched + $left_out != [llength $scan_flops]} {
  scan_error 863 "stitched $stitched and left out $left_out of [llength $scan_flops] scan flops"
}
puts [format "scan chains: %d chains, %d flops stitched, core chains %d to %d flops, fabric chain %d flops" \
  [dict size $chains] $stitched [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] \
  [llength [dict get $chains $::scan_fabric_chain]]]
puts [format "scan chains: hops %.1f um (mean %.2f um), port hops %.1f um" \
  $total_hops [expr {$total_hops / ($stitched - [dict size $chains])}] $total_port_hops]
puts [format "scan chains: %d synchronizer flops left out (%d scan, %d other), %.1f s" \
  [dict size $synchronizers] $left_out [llength $plain_flops] [expr {([clock milliseconds] - $started) / 1000.0}]]
