# MARKER NETS
# The detailed route of the whole block ends with the markers that its last round left, and each
# window of the repair's reroute may keep its own. Trial 19 kept 62, 61 of them in one patch of
# 8 by 2 um, among them five shorts between signal nets that LVS reported (runs/trial-19.rst).
# This session takes the wires off every signal net that those markers name, in the database that
# the repair's windows wrote, and lists the nets as one window, which the reroute's loop then routes
# on the nets' own guides. The markers come from the detailed route's report and from the last
# round of each repair window.
read_db $::env(RESULTS_DIR)/5_2_reroute.odb
set block [ord::get_db_block]

proc markers_error {id message} {
  utl::error FLW $id "route_markers: $message"
}

set reports [list $::env(REPORTS_DIR)/5_route_drc.rpt]
set list_file $::env(RESULTS_DIR)/5_2_repair_nets.txt
if {![file exists $list_file]} {
  markers_error 941 "the repair's net list $list_file is missing"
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
      markers_error 942 "unparsed report name $report"
    }
    if {$pass * 1000 + $round > $order} {
      set order [expr {$pass * 1000 + $round}]
      set last $report
    }
  }
  if {$last eq ""} {
    markers_error 943 "window $window of the repair has no route report"
  }
  lappend reports $last
}

# The reports name nets as net:NAME, in the database's own form (bus bits with escaped brackets).
set names {}
set markers 0
foreach report $reports {
  if {![file exists $report]} {
    markers_error 944 "the route report $report is missing"
  }
  set file [open $report]
  set text [read $file]
  close $file
  incr markers [regexp -all {violation type:} $text]
  foreach word [regexp -all -inline {net:\S+} $text] {
    lappend names [string range $word 4 end]
  }
}

set nets {}
set supplies 0
foreach name [lsort -unique $names] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    markers_error 945 "net $name of a marker is not in the database"
  }
  if {[$net getSigType] in {POWER GROUND}} {
    incr supplies
    continue
  }
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    markers_error 946 "net $name of a marker is not a routed signal net"
  }
  lappend nets $net
}

set file [open $::env(RESULTS_DIR)/5_2_marker_nets.txt w]
foreach net $nets {
  odb::dbWire_destroy [$net getWire]
  puts $file "1 [$net getName]"
}
close $file
utl::info FLW 940 "route_markers: [llength $reports] reports, $markers markers, [llength $nets] signal nets\
  rerouted, $supplies supply nets left as they are"
write_db $::env(RESULTS_DIR)/5_2_markers.odb
