source [file join [file dirname [info script]] eco_reach.tcl]
set started [clock seconds]
set stem $::env(WINDOW_STEM)
set window $::env(ROUTE_WINDOW)

proc window_error {id message} {
  utl::error FLW $id "window $::stem: $message"
}

proc window_info {message} {
  utl::info FLW 880 [format "window %s: %s (%d s)" $::stem $message [expr {[clock seconds] - $::started}]]
}

read_db $::env(ROUTE_WINDOW_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# NETS OF THE WINDOW
set nets {}
set list_file $::env(WINDOW_NETS)
set file [open $list_file]
while {[gets $file line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  if {[llength $words] != 2 || ![string is integer [lindex $words 0]]} {
    window_error 881 "unparsed line in $list_file: $line"
  }
  lassign $words number name
  if {$number != $window} continue
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    window_error 882 "net $name is not a signal net of the repaired database"
  }
  if {[$net getWire] ne "NULL"} {
    window_error 883 "net $name is routed already"
  }
  lappend nets $net
}
close $file
if {![llength $nets]} {
  window_error 884 "no nets listed for window $window in $list_file"
}

# RELEASED NETS
# Nets that ran into the window's new wiring in an earlier pass, and reach beyond the window, are
# ripped up and routed with the others on their old guides.
set release_file $::env(RESULTS_DIR)/${stem}_release.txt
set released 0
if {[file exists $release_file]} {
  set file [open $release_file]
  foreach name [lsort -unique [split [string trim [read $file]] "\n"]] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
      window_error 885 "released net $name is not a signal net"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    if {$net ni $nets} {
      lappend nets $net
      incr released
    }
  }
  close $file
}
write_db $::env(RESULTS_DIR)/${stem}_base.odb

# WINDOW
set margin [expr {round($::env(WINDOW_MARGIN_UM) * $dbu)}]
set die [$block getDieArea]
lassign [window_cut $nets $margin] removed held held_shapes
set covered [expr {100 * [reach_share [expr {double([$die dx]) * [$die dy]}]]}]
write_db $::env(RESULTS_DIR)/${stem}_window.odb
window_info [format "pass %d, %d nets (%d released), reach of %d boxes over %.1f%% of the die: %d cells\
  removed, %d cells kept, %d nets held with %d shapes" $::env(WINDOW_PASS) [llength $nets] $released \
  [reach_size] $covered $removed [llength [$block getInsts]] $held $held_shapes]
