# SCAN ORDER BY CLOCK LEAF
# Sourced by post_cts.tcl once the tree is built, before timing repair.
#
# The chains were stitched after global placement, in a serpentine by location, so that neighbors
# in a chain often hang on different clock leaves. Their arrivals differ by up to 90 ps at FF
# (runs/trial-5.rst), and a direct QN-to-SI hop then misses hold unless it gets buffers. Each chain
# keeps its flops and both of its ends, and now visits them leaf by leaf: leaves in the order of the
# mean place of their flops in the old order, the flops of one leaf in their old order. Only the hops
# between leaves are left with skew.
#
# Reads $RESULTS_DIR/scan_chains.txt (written by scan_chains.tcl) and writes the new order to
# $RESULTS_DIR/scan_chains_cts.txt in the same format.

set block [ord::get_db_block]
set started [clock milliseconds]

proc restitch_error {id message} {
  utl::error FLW $id "scan restitch: $message"
}

set path $::env(RESULTS_DIR)/scan_chains.txt
if {![file exists $path]} {
  restitch_error 870 "$path is missing"
}
set chains [dict create]
set inverting [dict create]
set file [open $path]
while {[gets $file line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} continue
  # Names hold backslashes, so the line is split on white space rather than read as a list.
  set words [regexp -all -inline {\S+} $line]
  if {[llength $words] != 4} {
    restitch_error 871 "unparsed line in $path: $line"
  }
  lassign $words chain position name invert
  if {[llength [expr {[dict exists $chains $chain] ? [dict get $chains $chain] : {}}]] != $position} {
    restitch_error 872 "chain $chain lists position $position out of order"
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    restitch_error 873 "chain $chain position $position: no instance $name"
  }
  dict lappend chains $chain $inst
  dict set inverting [$inst getName] $invert
}
close $file

proc output_of {inst} {
  set iterm [$inst findITerm QN]
  if {$iterm eq "NULL"} { set iterm [$inst findITerm Q] }
  return $iterm
}

proc leaf_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    restitch_error 874 "scan flop [$inst getName] has no clock"
  }
  return [$net getName]
}

# Nets and buffers that lose their last load are removed, back to the flop that drove them.
proc prune {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm } else { incr loads }
    }
    if {$loads > 0} return
    if {$driver eq "NULL"} {
      odb::dbNet_destroy $net
      return
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
    if {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
      set input NULL
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { set input $iterm }
      }
      set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      set net $next
    } else {
      $driver disconnect
      odb::dbNet_destroy $net
      return
    }
  }
}

set moved 0
set hops_before 0
set hops_after 0
set total_leaves 0
set chain_file [open $::env(RESULTS_DIR)/scan_chains_cts.txt w]
puts $chain_file "# scan chains written by flow/scripts/scan_restitch.tcl after the clock tree"
puts $chain_file "# chain position instance inverting"
dict for {chain flops} $chains {
  set count [llength $flops]
  set first [lindex $flops 0]
  set last [lindex $flops end]

  # Group by leaf, keeping the old order inside each group.
  set groups [dict create]
  set sums [dict create]
  set position 0
  foreach inst $flops {
    set leaf [leaf_of $inst]
    dict lappend groups $leaf $inst
    dict set sums $leaf [expr {([dict exists $sums $leaf] ? [dict get $sums $leaf] : 0) + $position}]
    incr position
  }
  set keyed {}
  set first_leaf [leaf_of $first]
  set last_leaf [leaf_of $last]
  dict for {leaf members} $groups {
    set mean [expr {double([dict get $sums $leaf]) / [llength $members]}]
    if {$leaf eq $first_leaf} { set mean -1.0 }
    if {$leaf eq $last_leaf && $leaf ne $first_leaf} { set mean [expr {$count + 1.0}] }
    lappend keyed [list $mean $leaf]
  }
  set order {}
  foreach entry [lsort -real -index 0 $keyed] {
    lappend order {*}[dict get $groups [lindex $entry 1]]
  }
  incr total_leaves [dict size $groups]
  if {[llength $order] != $count || [lindex $order 0] ne $first ||
      ([lindex $order end] ne $last && $first_leaf ne $last_leaf)} {
    restitch_error 875 "chain $chain: the new order lost its ends or its flops"
  }
  # With one leaf for both ends, the last flop is moved to the end of its group.
  if {[lindex $order end] ne $last} {
    set index [lsearch -exact $order $last]
    set order [concat [lreplace $order $index $index] [list $last]]
  }

  # Leaf changes along the chain, before and after.
  for {set i 1} {$i < $count} {incr i} {
    if {[leaf_of [lindex $flops $i]] ne [leaf_of [lindex $flops [expr {$i - 1}]]]} { incr hops_before }
    if {[leaf_of [lindex $order $i]] ne [leaf_of [lindex $order [expr {$i - 1}]]]} { incr hops_after }
  }

  # Rewire. The first flop keeps its scan input, and the scan_out buffer keeps the last flop.
  set previous $first
  set position 0
  foreach inst $order {
    if {$position > 0} {
      set output [output_of $previous]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_leaf_link_${chain}_$position"]
        $output connect $net
      }
      set si [$inst findITerm SI]
      set old [$si getNet]
      if {$old ne $net} {
        $si disconnect
        $si connect $net
        incr moved
        prune $old
      }
    }
    puts $chain_file "$chain $position [$inst getName] [dict get $inverting [$inst getName]]"
    set previous $inst
    incr position
  }
}
close $chain_file

puts [format "scan restitch: %d chains, %d leaf groups, leaf changes %d before and %d after, %d scan inputs moved, %.1f s" \
  [dict size $chains] $total_leaves $hops_before $hops_after $moved [expr {([clock milliseconds] - $started) / 1000.0}]]
