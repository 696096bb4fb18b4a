# LAST FIXES
# Two kinds of fault can be left in the database that the repair's windows wrote, and this session
# lists their nets in windows by region, which the reroute's loop then routes:
# - the markers that the detailed route of the whole block ended with, and those that the last
#   round of each repair window kept. Trial 19 ended its detailed route with 62, 61 of them in one
#   patch of 8 by 2 um, among them five shorts between signal nets that LVS reported. Every signal
#   net that they name loses its wires and is routed again on its own guides.
# - clock pins that the tree stage left on no net (clock_pins.tcl). Each is joined to a leaf net,
#   which is routed globally again for its new pin and then in its window.
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables route
load_design 5_2_reroute.odb 5_1_grt.sdc
source [file join [file dirname [info script]] clock_pins.tcl]
source [file join [file dirname [info script]] eco_reach.tcl]
set block [ord::get_db_block]

proc fixes_error {id message} {
  utl::error FLW $id "route_fixes: $message"
}

# Every signal net but those of the list below must be routed.
set open 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" &&
      [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    incr open
  }
}
if {$open} {
  fixes_error 952 "$open signal nets have no wires after the repair's windows"
}

# MARKERS
set reports [list $::env(REPORTS_DIR)/5_route_drc.rpt]
set list_file $::env(RESULTS_DIR)/5_2_repair_nets.txt
if {![file exists $list_file]} {
  fixes_error 941 "the repair's net list $list_file is missing"
}
set file [open $list_file]
set windows [lsort -integer -unique [lmap line [split [string trim [read $file]] "\n"] {
  lindex $line 0
}]]
close $file
foreach window $windows {
  # reroute_W_route_drc_P_R.rpt: the last pass and round of the window are the last in number order
  set last ""
  set order -1
  foreach report [glob -nocomplain $::env(REPORTS_DIR)/reroute_${window}_route_drc_*_*.rpt] {
    if {![regexp {_route_drc_(\d+)_(\d+)\.rpt$} $report -> pass round]} {
      fixes_error 942 "unparsed report name $report"
    }
    if {$pass * 1000 + $round > $order} {
      set order [expr {$pass * 1000 + $round}]
      set last $report
    }
  }
  if {$last eq ""} {
    fixes_error 943 "window $window of the repair has no route report"
  }
  lappend reports $last
}

# The reports name nets as net:NAME, in the database's own form (bus bits with escaped brackets).
set names {}
set markers 0
set marker_nets {}
foreach report $reports {
  if {![file exists $report]} {
    fixes_error 944 "the route report $report is missing"
  }
  set file [open $report]
  set text [read $file]
  close $file
  incr markers [regexp -all {violation type:} $text]
  foreach word [regexp -all -inline {net:\S+} $text] {
    lappend names [string range $word 4 end]
  }
  foreach marker [lrange [split [regsub -all {violation type:} $text "\x01"] "\x01"] 1 end] {
    lappend marker_nets [lmap word [regexp -all -inline {net:\S+} $marker] { string range $word 4 end }]
  }
}
if {[llength $marker_nets] != $markers} {
  fixes_error 953 "[llength $marker_nets] markers split from the reports, against $markers counted"
}

set nets [dict create]
set supplies 0
foreach name [lsort -unique $names] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    fixes_error 945 "net $name of a marker is not in the database"
  }
  if {[$net getSigType] in {POWER GROUND}} {
    incr supplies
    continue
  }
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    fixes_error 946 "net $name of a marker is not a routed signal net"
  }
  dict set nets $name $net
}
utl::info FLW 940 "route_fixes: [llength $reports] reports, $markers markers, [dict size $nets] signal nets\
  named, $supplies supply nets left as they are"

# CLOCK PINS
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(GLOBAL_ROUTE_ADJUSTMENT)
set_global_routing_layer_adjustment $::env(UPPER_ROUTE_LAYERS) $::env(UPPER_ROUTE_ADJUSTMENT)
global_route -start_incremental
set joined [connect_open_clock_pins]
foreach net $joined {
  dict set nets [$net getName] $net
}
utl::info FLW 950 "route_fixes: [llength $joined] open clock pins joined to a leaf"

dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
if {[llength [open_clock_pins]]} {
  fixes_error 951 "[llength [open_clock_pins]] clock pins are still on no net"
}

set margin [expr {round($::env(ROUTE_WINDOW_MARGIN_UM) * [$block getDbUnitsPerMicron])}]
write_windows route_fixes [dict values $nets] $margin $::env(RESULTS_DIR)/5_2_fix_nets.txt

# MARKERS BEFORE
# Each window's nets had wires before this session, and the markers that named them. A window that
# ends its round with more markers than that keeps its nets' old wires instead (eco_route.tcl), as
# long as no net of it changed its pins. On t19r4 the window over the detailed route's patch, whose
# nets the route had left with 61 markers, ended its round with 294 (runs/trial-19.rst).
set file [open $::env(RESULTS_DIR)/5_2_fix_nets.txt]
set window_of [dict create]
foreach line [split [string trim [read $file]] "\n"] {
  if {$line eq ""} continue
  # split, not list parsing: the names keep the database's escaped brackets, as the reports do
  set fields [split $line " "]
  if {[llength $fields] != 2 || ![string is integer -strict [lindex $fields 0]]} {
    fixes_error 954 "unparsed line '$line' of 5_2_fix_nets.txt"
  }
  dict set window_of [lindex $fields 1] [lindex $fields 0]
}
close $file
set before [dict create]
set fallback [dict create]
foreach window [lsort -unique [dict values $window_of]] {
  dict set before $window 0
  dict set fallback $window 1
}
foreach marker $marker_nets {
  set windows {}
  foreach name $marker {
    if {[dict exists $window_of $name]} { lappend windows [dict get $window_of $name] }
  }
  foreach window [lsort -unique $windows] {
    dict incr before $window
  }
}
foreach net $joined {
  dict set fallback [dict get $window_of [$net getName]] 0
}
set file [open $::env(RESULTS_DIR)/5_2_fix_markers.txt w]
dict for {window count} $before {
  puts $file "$window $count [dict get $fallback $window]"
  utl::info FLW 955 "route_fixes: window $window, $count markers named its nets before,\
    [expr {[dict get $fallback $window] ? "its old wires kept if it ends with more" : "a net with a new pin"}]"
}
close $file
orfs_write_db $::env(RESULTS_DIR)/5_2_fixes.odb
