set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] clock_pins.tcl]
connect_open_clock_pins
estimate_parasitics -placement

# ARRIVALS AND TAPS
# Hold at the SRAM inputs binds at the fast corner, so the early arrival sets the schedule.
proc early_arrival {pin} {
  return [get_property $pin arrival_min_rise]
}

proc sta_pin {iterm} {
  return [get_pins [$iterm getName]]
}

proc register_clock_pins {clock} {
  set macros {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master isBlock]} { lappend macros [$master getName] }
    }
  }
  set pins {}
  foreach pin [all_registers -edge_triggered -clock $clock -clock_pins] {
    if {[get_property [$pin instance] ref_name] ni $macros} { lappend pins $pin }
  }
  return $pins
}

proc register_mean {clock} {
  set pins [register_clock_pins $clock]
  if {![llength $pins]} { utl::error FLW 852 "no register is clocked by [get_name $clock]" }
  set total 0.0
  foreach pin $pins { set total [expr {$total + [early_arrival $pin]}] }
  return [expr {$total / [llength $pins]}]
}

# Every buffer input below the root with no clock gate in between is a place to branch from.
proc tree_taps {root} {
  set is_buffer {}
  set taps {}
  set nets [list $root]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![dict exists $is_buffer $master]} {
        set cell [lindex [get_lib_cells -quiet */$master] 0]
        dict set is_buffer $master [expr {$cell ne "" && [get_property $cell is_buffer]}]
      }
      if {![dict get $is_buffer $master]} continue
      lappend taps $iterm
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
      }
    }
  }
  return $taps
}

# A micron of extra wire counts as 0.2 ps, so that the nearer of two taps with about the same
# arrival wins.
proc nearest_tap {taps x y want reach} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set best ""
  set best_cost 1e30
  foreach tap $taps {
    lassign [$tap getAvgXY] found tap_x tap_y
    set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($dbu)}]
    if {$distance > $reach} continue
    set cost [expr {abs([early_arrival [sta_pin $tap]] - $want) + 0.2 * $distance}]
    if {$cost < $best_cost} {
      set best $tap
      set best_cost $cost
    }
  }
  return $best
}

# SRAM CLOCK SCHEDULE
# Design review R12: balanced clocks leave the SRAM inputs short of the macros' 50 ps hold at FF,
# and the read side has setup to spare. Each SRAM clock pin gets a buffer of its own at the channel
# mouth, fed from the tree net whose arrival lies MACRO_CLOCK_LEAD_PS ahead of the registers.
if {![info exists ::macro_clock_pins]} {
  utl::error FLW 860 "the SRAM clock pins were not recorded; PRE_CTS_TCL must run in the same session"
}
set lead $::env(MACRO_CLOCK_LEAD_PS)
set buffer_cell [lindex $::env(CTS_BUF_LIST) 0]
set reach 60
set core_south [[$block getCoreArea] yMin]
set sram_buffers {}
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name port_name
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  set port [$block findBTerm $port_name]
  if {$port eq "NULL"} { utl::error FLW 853 "$inst_name was clocked from $port_name, which is not a port" }
  set root [$port getNet]
  set clock ""
  foreach candidate [all_clocks] {
    foreach source [get_property $candidate sources] {
      if {[get_full_name $source] eq [$port getName]} { set clock $candidate }
    }
  }
  if {$clock eq ""} { utl::error FLW 853 "no clock is defined on port [$port getName]" }
  set clock_name [get_name $clock]
  if {![info exists target($clock_name)]} {
    set target($clock_name) [expr {[register_mean $clock] - $lead}]
    set taps($clock_name) [tree_taps $root]
    utl::info FLW 855 [format "post_cts: %s, %d tree buffers, register mean %.1f ps at FF" \
      $clock_name [llength $taps($clock_name)] [expr {$target($clock_name) + $lead}]]
  }

  # The mouth is on the macro edge that faces the band, level with the pin's column.
  set box [$inst getBBox]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set mouth_y [expr {[$box yMin] == $core_south ? [$box yMax] + 2 * $dbu : [$box yMin] - 2 * $dbu}]
  set tap [nearest_tap $taps($clock_name) $pin_x $mouth_y $target($clock_name) $reach]
  if {$tap eq ""} { utl::error FLW 854 "no tree buffer within $reach um of $inst_name" }

  # The buffer is made in the database, because insert_buffer stops with EST-0104 once the macro
  # pin has been joined there.
  set name [string map {\\ "" [ _ ] _ . _} $inst_name]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_cell] sram_clkbuf_$name]
  $buffer setLocation $pin_x $mouth_y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block sram_clk_$name]
  $net setSigType CLOCK
  foreach buffer_iterm [$buffer getITerms] {
    if {[$buffer_iterm isInputSignal]} { $buffer_iterm connect [$tap getNet] }
    if {[$buffer_iterm isOutputSignal]} { $buffer_iterm connect $net }
  }
  $iterm connect $net
  lappend sram_buffers [list $inst_name $iterm $buffer $clock_name $pin_x $mouth_y]
}

global_connect

# The first choice ignores the new buffer's own delay. Once it is known, each buffer is moved
# to the tap that makes up for it.
estimate_parasitics -placement
foreach entry $sram_buffers {
  lassign $entry inst_name iterm buffer clock_name x y
  foreach buffer_iterm [$buffer getITerms] {
    if {[$buffer_iterm isInputSignal]} { set input $buffer_iterm }
  }
  set delay [expr {[early_arrival [sta_pin $iterm]] - [early_arrival [sta_pin $input]]}]
  set tap [nearest_tap $taps($clock_name) $x $y [expr {$target($clock_name) - $delay}] $reach]
  if {[$tap getNet] ne [$input getNet]} {
    $input disconnect
    $input connect [$tap getNet]
  }
}

estimate_parasitics -placement
foreach entry $sram_buffers {
  lassign $entry inst_name iterm buffer clock_name
  set pin [sta_pin $iterm]
  utl::info FLW 856 [format "post_cts: %s at %.1f ps FF early (%+.1f ps from target), %.1f ps SS late" \
    $inst_name [early_arrival $pin] [expr {[early_arrival $pin] - $target($clock_name)}] \
    [get_property $pin arrival_max_rise]]
}

# SCAN ORDER
# The chains are reordered by clock leaf before hold repair sees the shift paths.
source [file join [file dirname [info script]] scan_restitch.tcl]

# PORT BUDGETS AFTER THE TREE
# Port budgets count from the registers' mean clock arrival, which exists only once the tree is built.
set ::clock_tree_built 1
source $::env(PROJECT_SDC)
estimate_parasitics -placement

# TIMING REPAIR
proc clock_summary {} {
  foreach clock [all_clocks] {
    set early {}
    set late {}
    foreach pin [register_clock_pins $clock] {
      lappend early [get_property $pin arrival_min_rise]
      lappend late [get_property $pin arrival_max_rise]
    }
    set early [lsort -real $early]
    set late [lsort -real $late]
    utl::info FLW 858 [format "post_cts: %s, %d registers, arrival %.1f to %.1f ps at FF early, %.1f to %.1f ps at SS late" \
      [get_name $clock] [llength $early] [lindex $early 0] [lindex $early end] [lindex $late 0] [lindex $late end]]
  }
}

proc timing_summary {label} {
  utl::info FLW 859 [format "post_cts: %s, %d instances, setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" \
    $label [llength [[ord::get_db_block] getInsts]] \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
}

clock_summary
timing_summary "before repair"
orfs_write_db $::env(RESULTS_DIR)/4_1_tree.odb

# CLOCK GATE SIZES
# On trial 8 an ICGx1 drove its routed gated clock at 578 ps of slew. Each gate steps up one size
# while its output slew at SS is over CLOCK_GATE_SLEW_PS, since the resizer leaves clock nets and
# the gates alone.
set gate_flavor [lindex [split $::env(CLOCK_GATE_TREE_CELL) _] end]
set gate_sizes [lmap size {1 2 3 4 5} {format ICGx%d_ASAP7_75t_%s $size $gate_flavor}]
for {set pass 0} {$pass < [llength $gate_sizes]} {incr pass} {
  set resized 0
  foreach inst [$block getInsts] {
    set size [lsearch -exact $gate_sizes [[$inst getMaster] getName]]
    if {$size < 0 || $size == [llength $gate_sizes] - 1} continue
    if {[get_property [get_pins [$inst getName]/GCLK] slew_max] <= $::env(CLOCK_GATE_SLEW_PS)} continue
    $inst swapMaster [[ord::get_db] findMaster [lindex $gate_sizes [expr {$size + 1}]]]
    incr resized
  }
  if {!$resized} break
  estimate_parasitics -placement
  utl::info FLW 862 "post_cts: $resized clock gates one size up"
}
set gate_count {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[lsearch -exact $gate_sizes $master] >= 0} { dict incr gate_count $master }
}
utl::info FLW 863 "post_cts: clock gates by size: $gate_count"
clock_summary
timing_summary "after gate sizing"

# TEST MODE NET
# The SDC holds test_mode at 0, and the resizer leaves a constant net alone: on trial 18 the pin
# drove its 14 loads across the die at 3.78 ns of slew at SS. The net gets a buffer inside the pin
# and goes through the design repair below with the constant lifted and a false path in its place.
set test_port [get_ports test_mode]
set core [$block getCoreArea]
lassign [[$block findBTerm test_mode] getFirstPinLocation] found x y
set x [expr {max([$core xMin], min([$core xMax], $x)) / double($dbu)}]
set y [expr {max([$core yMin], min([$core yMax], $y)) / double($dbu)}]
insert_buffer -buffer_cell $::env(TEST_MODE_BUFFER) -net [get_nets test_mode] -location [list $x $y] \
  -buffer_name test_mode_buffer -net_name test_mode_buffered
unset_case_analysis $test_port
set_false_path -from $test_port
estimate_parasitics -placement

# DESIGN RULES
# The clock-gate copies share their enable net, which now runs to every copy unbuffered, and the
# reordered chains and the SRAM clock buffers add loads of their own. On trial 8 one enable gate
# drove 58 fF at a slew of 890 ps, which cost its gates 140 ps of setup time.
repair_design_helper
set_case_analysis 0 $test_port
timing_summary "after design repair"
# The platform bars every cell named *xp*, which takes the delay cells HB1xp67 to HB4xp67 with it.
# Hold repair may use them: one of them does the work of several buffers.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
# Setup repair works through the violating endpoints one by one, at about 35 moves a minute at this
# size. On trial 8's placement with the present tree, one unfinished pass over the worst 10% took
# the worst slack from -265 ps to -195 ps in 17 minutes, so it runs for one pass over the worst
# CTS_TNS_END_PERCENT.
if {$::env(LAYOUT_SETUP_REPAIR)} {
  set ::env(TNS_END_PERCENT) $::env(CTS_TNS_END_PERCENT)
  repair_timing_helper -setup -max_passes 1
  timing_summary "after setup repair"
}
set ::env(TNS_END_PERCENT) $::env(LAYOUT_TNS_END_PERCENT)
# Hold repair keeps CTS_HOLD_SETUP_MARGIN of setup slack on the placement estimate, which reads setup
# short of the global routes. On trial 22's tree, hold repair with no margin took the setup TNS
# from -2.0 to -8.6 ns, and 275 of the 500 worst endpoints after the stage lay behind hold cells,
# 138 ps of them on average (runs/trial-22.rst). Hold misses that this leaves go to the global
# route stage's hold repair, which keeps its own setup margin on the routed estimate.
set setup_margin $::env(SETUP_SLACK_MARGIN)
set ::env(SETUP_SLACK_MARGIN) $::env(CTS_HOLD_SETUP_MARGIN)
repair_timing_helper -hold
set ::env(SETUP_SLACK_MARGIN) $setup_margin
detailed_placement {*}$::env(POST_CTS_PLACEMENT_ARGS)
estimate_parasitics -placement
timing_summary "after repair"

# The port registers are balanced on the placement that the stage hands on. On trial 15 a pass
# ahead of the repairs left them 52 ps early again once the repairs had moved their cells.
proc port_clock_parasitics {} {
  estimate_parasitics -placement
}
set ::port_clock_passes $::env(PORT_CLOCK_PASSES)
source [file join [file dirname [info script]] port_clock_balance.tcl]
detailed_placement {*}$::env(POST_CTS_PLACEMENT_ARGS)
check_placement -verbose
estimate_parasitics -placement
clock_summary
timing_summary "after port clock balance"
if {[llength [open_clock_pins]]} {
  utl::error FLW 949 "[llength [open_clock_pins]] clock pins are on no net after the tree stage"
}
