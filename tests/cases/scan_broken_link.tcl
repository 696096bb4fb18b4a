read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# CHAIN 3 SKIPS ITS MIDDLE FLOP
# The flop at the middle of chain 3 takes its scan input from the net that feeds the flop before
# it, so the chain is one flop short and its inversion flips.
set chain 3
set names {}
set file [open $::env(CHAIN_FILE)]
foreach line [split [read $file] "\n"] {
  set fields [split $line " "]
  if {[lindex $fields 0] eq $chain} {
    lappend names [lindex $fields 2]
  }
}
close $file
set middle [expr {[llength $names] / 2}]
set skipped [$block findInst [lindex $names [expr {$middle - 1}]]]
set flop [$block findInst [lindex $names $middle]]
if {$skipped eq "NULL" || $flop eq "NULL"} {
  error "chain $chain position $middle is not in the database"
}
set net [[$skipped findITerm SI] getNet]
set scan_input [$flop findITerm SI]
$scan_input disconnect
$scan_input connect $net
puts "broken link: [$flop getName] at position $middle of chain $chain now takes [$net getName]"
write_db $::env(BAD_ODB)
