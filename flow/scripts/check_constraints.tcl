source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "flow"}]
set failures 0

# NAMES THAT MATCH NOTHING
# Here a query of the SDC that finds nothing stops the check, where the timer would only warn and
# an exception would lose that end.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command ::strict_$command
  proc $command {args} [format {
    set found [uplevel 1 [list ::strict_%1$s {*}$args]]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      error "%1$s [lindex $args end] matches nothing"
    }
    return $found
  } $command]
}
if {[catch { source $::env(PROJECT_SDC) } message]} {
  puts "CONSTRAINTS FAIL ($mode): $message"
  exit 1
}

# CHECK_SETUP
# Unconstrained endpoints, unclocked registers, loops and outputs without a delay are not allowed.
# In shift mode OpenSTA passes no edge through a clock gate whose test enable is held at 1, so the
# gated registers look unclocked there; their endpoints are left to sign-off, which times them.
set report $::env(REPORTS_DIR)/check_setup_$mode.txt
set checks {-multiple_clock -loops -generated_clocks -no_output_delay}
if {$mode eq "shift"} {
  puts "note: unconstrained endpoints and unclocked registers are not checked in shift mode"
} else {
  lappend checks -unconstrained_endpoints -no_clock
}
if {![check_setup -verbose {*}$checks > $report]} {
  puts "CONSTRAINTS FAIL ($mode): check_setup, see $report"
  incr failures
}

# Only the asynchronous resets may go without an input delay, and only in the functional modes.
set missing {}
check_setup -verbose -no_input_delay > $report.inputs
set file [open $report.inputs]
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s+(\S+)$} $line -> port]} { lappend missing $port }
}
close $file
set allowed [expr {$mode eq "shift" ? {} : {core_rst_n fabric_rst_n}}]
foreach port $missing {
  if {$port ni $allowed} {
    puts "CONSTRAINTS FAIL ($mode): input $port has no input delay"
    incr failures
  }
}

if {$failures} {
  exit 1
}
puts "CONSTRAINTS PASS ($mode)"
