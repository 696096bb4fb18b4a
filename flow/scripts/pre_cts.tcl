set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK WIRE PARASITICS
# The tree is routed on M4 and above, so its wires are estimated as M4 and M5 rather than by the
# platform's clock value (51 ohm/um), which would stretch insertion delay and skew.
set_wire_rc -clock -layers {M4 M5}

# SRAM CLOCK PINS OFF THE NET
# The tree builder would give the SRAMs a macro tree of their own, balanced apart from the
# registers. Their clock pins are disconnected here and driven from the register tree afterwards.
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} continue
    set pin [get_pins -quiet [$iterm getName]]
    if {$pin eq "" || ![sta::is_clock $pin]} continue
    set port [lindex [$net getBTerms] 0]
    if {$port eq ""} { utl::error FLW 849 "[$iterm getName] is clocked from [$net getName], not from a port" }
    lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$port getName]]
    $iterm disconnect
  }
}
if {![llength $::macro_clock_pins]} {
  utl::error FLW 850 "no SRAM clock pin found on a clock net"
}
utl::info FLW 851 "pre_cts: [llength $::macro_clock_pins] SRAM clock pins taken off the clock nets"

# CLOCK GATE CLONES
# Synthesis gives each enable one gate, and some gates clock registers spread over the whole buffer
# row. The tree builder puts two buffer levels under every gate, whatever its size, so each gate's
# clock pin ran about 110 ps ahead of its registers on trial 17, and its enable lost that time.
# The registers of each gate are therefore split, by halving the longer side, into groups of at most
# CLOCK_GATE_MAX_SINKS within CLOCK_GATE_SPAN_UM, and each group gets its own copy of the gate at its
# centre, which drives it without a tree.
set span [expr {round($::env(CLOCK_GATE_SPAN_UM) * $dbu)}]
set max_sinks $::env(CLOCK_GATE_MAX_SINKS)
proc split_sinks {sinks span max_sinks} {
  set xs [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
  set ys [lsort -integer [lmap sink $sinks {lindex $sink 2}]]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {[llength $sinks] <= $max_sinks && max($width, $height) <= $span} { return [list $sinks] }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $span $max_sinks] \
    [split_sinks [lrange $sorted $half end] $span $max_sinks]]
}
set gate_master [[ord::get_db] findMaster $::env(CLOCK_GATE_CELL)]
set gates {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $gate_master} { lappend gates $inst }
}
set clones 0
foreach gate $gates {
  set output ""
  foreach iterm [$gate getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set output $iterm }
  }
  if {$output eq ""} continue
  set sinks {}
  foreach sink [[$output getNet] getITerms] {
    if {$sink eq $output} continue
    lassign [$sink getAvgXY] found x y
    lappend sinks [list $sink $x $y]
  }
  if {![llength $sinks]} continue
  set groups [split_sinks $sinks $span $max_sinks]
  if {[llength $groups] < 2} continue
  set squares {}
  foreach group $groups { dict set squares [dict size $squares] $group }
  set keys [lsort [dict keys $squares]]
  set largest [lindex [lsort -integer -decreasing -stride 2 -index 1 \
    [concat {*}[lmap key $keys {list $key [llength [dict get $squares $key]]}]]] 0]
  foreach key $keys {
    set sinks [dict get $squares $key]
    set x [expr {round([tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 1}]] / double([llength $sinks]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 2}]] / double([llength $sinks]))}]
    if {$key eq $largest} {
      $gate setLocation $x $y
      continue
    }
    incr clones
    set clone [odb::dbInst_create $block $gate_master [$gate getName]_clone$clones]
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    set net [odb::dbNet_create $block [$gate getName]_clone${clones}_gclk]
    $net setSigType CLOCK
    foreach iterm [$gate getITerms] {
      if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
      set copy [$clone findITerm [[$iterm getMTerm] getName]]
      $copy connect [expr {$iterm eq $output ? $net : [$iterm getNet]}]
    }
    foreach sink $sinks {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $net
    }
  }
}
global_connect
utl::info FLW 848 "pre_cts: $clones clock gate copies added to [llength $gates] gates"

# Synthesis maps every gate to ICGx1, which the tree builder then balances as it finds it. Each gate
# takes the tree size here, so the tree allows for its delay, and post_cts.tcl sizes up the few that
# still drive a slow edge.
set tree_gate [[ord::get_db] findMaster $::env(CLOCK_GATE_TREE_CELL)]
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $gate_master} { $inst swapMaster $tree_gate }
}

# ROOT BUFFERS
# The clock pins sit above the north macro row, and the tree builder puts its latency buffers next
# to the pin, on the macros, where they can't be legalized. Each clock port therefore drives a
# buffer placed straight inward from the pin, clear of macros and blockages, and the tree is built
# from there. The tree builder skips a net that one of its own buffer cells already drives, so the
# root cell must not be in CTS_BUF_LIST.
set obstacles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend obstacles [$inst getBBox] }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} { lappend obstacles [$blockage getBBox] }
}
set margin [expr {round(3.0 * $dbu)}]
set die [$block getDieArea]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port [$block findBTerm [get_full_name $source]]
    if {$port eq "NULL"} continue
    lassign [$port getFirstPinLocation] found x y
    set edges [list [expr {$y - [$die yMin]}] 0 1 [expr {[$die yMax] - $y}] 0 -1 \
      [expr {$x - [$die xMin]}] 1 0 [expr {[$die xMax] - $x}] -1 0]
    lassign [lindex [lsort -real -index 0 [lmap {gap dx dy} $edges {list $gap $dx $dy}]] 0] gap dx dy
    set x [expr {max([[$block getCoreArea] xMin], min([[$block getCoreArea] xMax], $x))}]
    set y [expr {max([[$block getCoreArea] yMin], min([[$block getCoreArea] yMax], $y))}]
    set moved 1
    while {$moved} {
      set moved 0
      foreach box $obstacles {
        if {$x < [$box xMin] - $margin || $x > [$box xMax] + $margin || $y < [$box yMin] - $margin || $y > [$box yMax] + $margin} continue
        if {$dy > 0} { set y [expr {[$box yMax] + $margin + 1}] }
        if {$dy < 0} { set y [expr {[$box yMin] - $margin - 1}] }
        if {$dx > 0} { set x [expr {[$box xMax] + $margin + 1}] }
        if {$dx < 0} { set x [expr {[$box xMin] - $margin - 1}] }
        set moved 1
      }
    }
    insert_buffer -buffer_cell $::env(CLOCK_ROOT_BUFFER) -net [get_nets [[$port getNet] getName]] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name clock_root_[$port getName] -net_name [$port getName]_root
    utl::info FLW 857 [format "pre_cts: %s root buffer at (%.2f, %.2f) um" [$port getName] \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
}

# TREE NETS
# The tree is built from the root buffers down to the gates and the ungated registers. A gated net
# left out of the list gets no tree of its own.
set tree_nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port [$block findBTerm [get_full_name $source]]
    if {$port eq "NULL"} continue
    foreach iterm [[$port getNet] getITerms] {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend tree_nets [[$output getNet] getName] }
      }
    }
  }
}
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {$tree_nets}"
utl::info FLW 865 "pre_cts: tree built on $tree_nets"
