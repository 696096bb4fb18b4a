# OPEN CLOCK PINS
# On trial 19 the tree builder left the clock pin of one clock-gate copy, _223530__clone2696 with
# five registers behind it, on no net. Nothing in the flow noticed, and the final netlist failed
# sign-off's equivalence check on four of those registers (runs/trial-19.rst). The cause inside the
# tree builder was not found. A gate copy made by pre_cts.tcl is named ORIGINAL_cloneN and takes the
# clock of its original, so an open clock pin of a copy is joined to the leaf of the original's tree
# whose driver lies nearest. Any other open clock pin stops the run.
proc open_clock_pins {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm CLK]
    if {$pin ne "NULL" && [$pin getNet] eq "NULL"} { lappend open $pin }
  }
  return $open
}

proc clock_pin_error {pin reason} {
  utl::error FLW 947 "clock pin [[$pin getInst] getName]/CLK is on no net: $reason"
}

# Returns the nets that gained a pin.
proc connect_open_clock_pins {} {
  set block [ord::get_db_block]
  set joined {}
  foreach pin [open_clock_pins] {
    set inst [$pin getInst]
    if {![regexp {^(.*)_clone\d+$} [$inst getName] -> name]} {
      clock_pin_error $pin "it is no clock-gate copy"
    }
    set original [$block findInst $name]
    if {$original eq "NULL" || [$original findITerm CLK] eq "NULL" ||
        [[$original findITerm CLK] getNet] eq "NULL"} {
      clock_pin_error $pin "its original $name has no clock"
    }
    set net [[$original findITerm CLK] getNet]
    set leaves [list $net]
    if {[regexp {^clknet_leaf_\d+_(.*)$} [$net getName] -> root]} {
      set leaves [lmap leaf [$block getNets] {
        if {![string match "clknet_leaf_*_$root" [$leaf getName]]} continue
        set leaf
      }]
    }
    lassign [$inst getLocation] x y
    set best ""
    foreach leaf $leaves {
      foreach iterm [$leaf getITerms] {
        if {![$iterm isOutputSignal]} continue
        lassign [[$iterm getInst] getLocation] lx ly
        set distance [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $leaf
          set best_distance $distance
        }
      }
    }
    if {$best eq ""} {
      clock_pin_error $pin "no leaf of [$net getName]'s tree has a driver"
    }
    $pin connect $best
    lappend joined $best
    utl::info FLW 948 [format "clock pin %s/CLK joined to %s, whose driver is %.1f um away" \
      [$inst getName] [$best getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
  }
  return $joined
}
