set slvt_pct 35.0
set utilization_margin_pct 0.5
set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

proc finish {} {
  if {$::failures} {
    puts "FINAL FAIL: $::failures problems"
    exit 1
  }
  puts "FINAL PASS"
  exit 0
}

# INPUTS
foreach name {CHECK_ODB SYNTH_ODB UTILIZATION_PCT CORNERS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
if {$failures} finish
set sdc_file [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "[file rootname $::env(CHECK_ODB)].sdc"}]
foreach file [list $::env(CHECK_ODB) $::env(SYNTH_ODB) $sdc_file] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}
if {$failures} finish

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
if {[catch { read_db $::env(CHECK_ODB) } message]} {
  fail "cannot read $::env(CHECK_ODB): $message"
  finish
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "database: $::env(CHECK_ODB)"

proc area_um2 {master} {
  return [expr {[$master getWidth] * double([$master getHeight]) / $::dbu / $::dbu}]
}

# THRESHOLD VOLTAGES
# Fill, decap and tap cells carry no logic, so they are left out of the count, as are the macros.
# Each scan input is tied low until the chains are stitched, so the share is also given without the
# tie cells, and the limit applies to both.
set excluded {fill 0 decap 0 tap 0 endcap 0}
set cells 0
set slvt 0
set ties 0
set slvt_ties 0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set type [$master getType]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area_um2 $master]}]
  } elseif {[string match DECAP* $name]} {
    dict incr excluded decap
  } elseif {$type eq "CORE_SPACER" || [string match FILLER* $name]} {
    dict incr excluded fill
  } elseif {$type eq "CORE_WELLTAP" || [string match TAPCELL* $name]} {
    dict incr excluded tap
  } elseif {[string match ENDCAP* $type]} {
    dict incr excluded endcap
  } else {
    set low_vt [string match *_ASAP7_75t_SL $name]
    incr cells
    incr slvt $low_vt
    if {$type in {CORE_TIEHIGH CORE_TIELOW}} {
      incr ties
      incr slvt_ties $low_vt
    }
  }
}
if {$cells == $ties} {
  fail "no standard cells in $::env(CHECK_ODB)"
  finish
}
set share [expr {100.0 * $slvt / $cells}]
set logic_share [expr {100.0 * ($slvt - $slvt_ties) / ($cells - $ties)}]
puts [format "threshold voltage: %d of %d standard cells SLVT, %.2f%% (limit %.0f%%)" $slvt $cells $share $slvt_pct]
puts [format "threshold voltage: %d of %d without the %d tie cells, %.2f%%" [expr {$slvt - $slvt_ties}] \
  [expr {$cells - $ties}] $ties $logic_share]
puts "threshold voltage: not counted: [dict get $excluded fill] fill, [dict get $excluded decap] decap,\
  [dict get $excluded tap] tap and [dict get $excluded endcap] endcap cells, and the macros"
if {$share > $slvt_pct} {
  fail [format "%.2f%% of the standard cells are SLVT, more than %.0f%%" $share $slvt_pct]
}
if {$logic_share > $slvt_pct} {
  fail [format "%.2f%% of the standard cells other than ties are SLVT, more than %.0f%%" $logic_share $slvt_pct]
}

# STARTING UTILIZATION
# The synthesized cells and the macros over the core, as the outline script derives the core from
# them. The outline script sizes the core from the frozen cell area when one is given.
set synthesized [odb::dbDatabase_create]
if {[catch { odb::read_db $synthesized $::env(SYNTH_ODB) } message]} {
  fail "cannot read $::env(SYNTH_ODB): $message"
  finish
}
set cell_area 0.0
set synth_macro_area 0.0
foreach inst [[[$synthesized getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set synth_macro_area [expr {$synth_macro_area + [area_um2 $master]}]
  } else {
    set cell_area [expr {$cell_area + [area_um2 $master]}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
if {$cell_area <= 0 || $core_area <= $macro_area} {
  fail [format "no utilization: %.0f um2 of cells, %.0f um2 of core" $cell_area $core_area]
  finish
}
if {abs($synth_macro_area - $macro_area) > 0.01} {
  fail [format "the final database holds %.0f um2 of macros, the synthesized one %.0f um2" $macro_area $synth_macro_area]
}

set outline_cell_area $cell_area
if {[info exists ::env(FROZEN_CELL_AREA_UM2)] && $::env(FROZEN_CELL_AREA_UM2) ne ""} {
  set outline_cell_area $::env(FROZEN_CELL_AREA_UM2)
}
set target $::env(UTILIZATION_PCT)
set intended_core [expr {($outline_cell_area + $macro_area) * 100.0 / $target}]
set start [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set placeable [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
set intended_placeable [expr {100.0 * $outline_cell_area / ($intended_core - $macro_area)}]
puts [format "utilization: %.0f um2 of synthesized cells and %.0f um2 of macros in %.0f um2 of core" \
  $cell_area $macro_area $core_area]
puts [format "utilization: cells and macros %.2f%% of the core, intended %.2f%%" $start $target]
puts [format "utilization: cells %.2f%% of the core less the macros, intended %.2f%%" $placeable $intended_placeable]
if {abs($start - $target) > $utilization_margin_pct} {
  fail [format "starting utilization %.2f%% is not within %.1f%% of %.2f%%" $start $utilization_margin_pct $target]
}
if {abs($placeable - $intended_placeable) > $utilization_margin_pct} {
  fail [format "cell utilization %.2f%% of the core less the macros is not within %.1f%% of %.2f%%" \
    $placeable $utilization_margin_pct $intended_placeable]
}

# CLOCK ARRIVAL AT THE PORT REGISTERS
# Reported for the integration notes only. The limit on port-register skew belongs to sign-off.
if {[catch { read_sdc $sdc_file } message]} {
  fail "cannot read $sdc_file: $message"
  finish
}
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

set spef_file "[file rootname $::env(CHECK_ODB)].spef"
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {[file readable $spef_file]} {
  puts "parasitics: $spef_file"
  read_spef $spef_file
} elseif {$routed} {
  puts "parasitics: extracted with $::env(RCX_RULES)"
  extract_parasitics -ext_model_file $::env(RCX_RULES)
} else {
  puts "parasitics: estimated from placement, since the database has no routing"
  estimate_parasitics -placement
}

foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set sinks [llength [[[$block findBTerm [get_full_name $source]] getNet] getITerms]]
    if {$sinks > 64} {
      puts "note: [get_name $clock] has no clock tree ($sinks pins on its port net), so its insertion figures are not final"
    }
  }
}

# Reset inputs reach every register through the synchronizers' asynchronous arcs, so they are left
# out, as are the clocks and the inputs that the constraints hold constant. The scan ports are left
# out too: scan_en reaches every scan flop, and the flow's SDC leaves it free.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set macro_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macro_masters [[$inst getMaster] getName] }
}
set register_cells {}
foreach inst [all_registers -cells -edge_triggered] { dict set register_cells [get_full_name $inst] 1 }

proc note_port_register {inst} {
  set name [get_full_name $inst]
  if {[dict exists $::register_cells $name]} {
    dict set ::port_registers $name $inst
  } elseif {[get_property $inst ref_name] in $::macro_masters} {
    dict set ::port_macros $name 1
  }
}

set port_registers {}
set port_macros {}
set skipped {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  set value [sta::pin_sim_logic_value [sta::get_port_pin $port]]
  if {$name in $clock_ports || [string match *_rst_n $name] || [string match scan_* $name] || $value in {0 1}} {
    lappend skipped $name
    continue
  }
  foreach inst [get_fanout -from $port -flat -endpoints_only -only_cells] {
    note_port_register $inst
  }
}
foreach port [all_outputs] {
  if {[string match scan_* [get_full_name $port]]} continue
  foreach inst [get_fanin -to $port -flat -startpoints_only -only_cells] {
    note_port_register $inst
  }
}
puts "port registers: [dict size $port_registers] flip-flops (inputs left out: [join [lsort $skipped] {, }])"
if {[dict size $port_macros]} {
  puts "port registers: [dict size $port_macros] macros on port paths are not counted"
}
if {[dict size $port_registers] == 0} {
  fail "no register starts or ends a port path"
  finish
}

# The late arrival of the rising clock edge at each clock pin, per clock and corner.
set arrivals {}
set unreadable 0
foreach corner $::env(CORNERS) {
  dict for {inst_name inst} $port_registers {
    set pin [get_pins -of_objects $inst -filter "is_clock"]
    if {[llength $pin] != 1} {
      fail "register $inst_name has [llength $pin] clock pins"
      incr unreadable
      continue
    }
    sta::redirect_string_begin
    report_arrival -scene $corner -digits 3 $pin
    set report [sta::redirect_string_end]
    set found 0
    foreach line [split [string trim $report] "\n"] {
      if {[regexp {^\((\S+) \^\) r (-?[\d.]+):(-?[\d.]+) f \S+$} $line -> clock early late]} {
        dict lappend arrivals [list $clock $corner] $late
        incr found
      } elseif {![regexp {^\(\S+ [v^]\) r \S+ f \S+$} $line]} {
        fail "cannot read the arrival at [get_full_name $pin]: $line"
        incr unreadable
      }
    }
    if {$found != 1} {
      fail "[get_full_name $pin] has $found rising clock arrivals at $corner"
      incr unreadable
    }
    if {$unreadable > 10} finish
  }
}

set unit [sta::unit_scale_abbreviation time][sta::unit_suffix time]
puts [format "%-12s %-6s %9s %9s %9s %9s %9s" clock corner registers max min mean skew]
foreach key [lsort [dict keys $arrivals]] {
  lassign $key clock corner
  set times [dict get $arrivals $key]
  set high [tcl::mathfunc::max {*}$times]
  set low [tcl::mathfunc::min {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts [format "%-12s %-6s %9d %9.1f %9.1f %9.1f %9.1f" $clock $corner [llength $times] $high $low $mean \
    [expr {$high - $low}]]
}
puts "clock arrival in $unit, late arrival of the rising edge at each port register's clock pin"

finish
