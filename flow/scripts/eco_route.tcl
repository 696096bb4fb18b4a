source [file join [file dirname [info script]] eco_reach.tcl]
set started [clock seconds]

set stem $::env(WINDOW_STEM)

proc window_error {id message} {
  utl::error FLW $id "window $::stem: $message"
}

proc window_info {message} {
  utl::info FLW 930 [format "window %s: %s (%d s)" $::stem $message [expr {[clock seconds] - $::started}]]
}

# DATABASES
# The window holds the touched nets and the held nets released so far as its only regular nets.
# It was cut from the base database (WINDOW_BASE_ODB) in the session that wrote both, so they hold
# the same layers, vias, cells and pins under the same ids, and a wire can be appended from one to
# the other.
read_db $::env(RESULTS_DIR)/${stem}_window.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set base [odb::dbDatabase_create]
odb::read_db $base $::env(WINDOW_BASE_ODB)
set base_block [[$base getChip] getBlock]

set touched {}
set released [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set whole [$base_block findNet [$net getName]]
  if {$whole eq "NULL"} {
    window_error 933 "net [$net getName] of the window is not in the base database"
  } elseif {[$whole getWire] eq "NULL"} {
    lappend touched $net
  } else {
    dict set released [$net getName] 1
  }
}
set margin [expr {round($::env(WINDOW_MARGIN_UM) * $dbu)}]
reach_build $touched $margin

# A held net can be rerouted in the window when all of its pins are there and its guides in the
# base database keep two microns inside the reach, which keeps its new route there too.
proc releasable {net} {
  set whole [$::base_block findNet [$net getName]]
  if {$whole eq "NULL" || [$net getSigType] in {POWER GROUND} || [llength [$net getBTerms]] ||
      [llength [$net getITerms]] != [llength [$whole getITerms]] || [llength [$whole getBTerms]] ||
      ![llength [$whole getGuides]]} {
    return 0
  }
  foreach guide [$whole getGuides] {
    set box [$guide getBox]
    if {![within_reach [$box xMin] [$box yMin] [$box xMax] [$box yMax] [expr {$::margin - 2 * $::dbu}]]} {
      return 0
    }
  }
  return 1
}

# WINDOW ROUTE
# Where the router is left with violations against held wiring, those held nets are released and
# the window is written back for another round, WINDOW_ROUNDS at most. A second detailed route in
# one session found the released nets' pins uncovered by their guides and stopped (DRT-0218), so
# every round has a session of its own. A held net that does not lie whole in the window is listed
# in ${stem}_release.txt instead, for the cut session (eco.tcl or route_window.tcl) to rip up in
# the next pass, WINDOW_PASSES at most.
set round $::env(WINDOW_ROUND)
set pass $::env(WINDOW_PASS)
set drc_report $::env(REPORTS_DIR)/${stem}_route_drc_${pass}_$round.rpt
set iterations $::env(DETAILED_ROUTE_END_ITERATION)
if {[info exists ::env(WINDOW_END_ITERATION)]} {
  set iterations $::env(WINDOW_END_ITERATION)
}
detailed_route -output_drc $drc_report -output_maze $::env(RESULTS_DIR)/${stem}_maze.log \
  -droute_end_iter $iterations -verbose 1
set violations [drt::detailed_route_num_drvs]
if {$violations > 0} {
  set report [open $drc_report]
  set names [regexp -all -inline {net:\S+} [read $report]]
  close $report
  set release {}
  set outside {}
  foreach name [lsort -unique $names] {
    set net [$block findNet [string range $name 4 end]]
    if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[releasable $net]} {
      lappend release $net
    } else {
      lappend outside [$net getName]
    }
  }
  window_info "pass $pass round $round: $violations violations, [llength $release] held nets released\
    ([join [lmap net $release { $net getName }] {, }]), [llength $outside] reach beyond the window\
    ([join $outside {, }])"
  if {[llength $outside] && (![llength $release] || $round >= $::env(WINDOW_ROUNDS)) &&
      $pass < $::env(WINDOW_PASSES)} {
    set file [open $::env(RESULTS_DIR)/${stem}_release.txt a]
    puts $file [join $outside "\n"]
    close $file
    close [open $::env(RESULTS_DIR)/${stem}_pass w]
    exit 0
  }
  # The repair stage after routing keeps a window's last route with its markers, as the detailed
  # route of the whole block keeps its own, and sign-off's routing and LVS checks judge them. On
  # trial 18 shorts to the supply grid, which name no held net, stayed through every round of the
  # first window and would otherwise have stopped the stage there (runs/route-repair-window.rst).
  # The ECO keeps none (WINDOW_KEEP_VIOLATIONS unset).
  set last [expr {![llength $release] || $round >= $::env(WINDOW_ROUNDS)}]
  set keep [expr {[info exists ::env(WINDOW_KEEP_VIOLATIONS)] && $::env(WINDOW_KEEP_VIOLATIONS)}]
  if {$last && !$keep} {
    window_error 931 "$violations violations left in the window ($drc_report)"
  }
  if {$last} {
    utl::warn FLW 937 "window $stem: pass $pass round $round: $violations violations kept ($drc_report)"
    set release {}
  }
}
if {$violations > 0 && [llength $release]} {
  # The released nets are routed globally afresh in the window, the rest with them, and the router
  # makes its own access points again, as in the first round.
  foreach net $release {
    $net destroySWires
    $net clearSpecial
  }
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      $iterm clearPrefAccessPoints
    }
  }
  foreach point [$block getAccessPoints] {
    odb::dbAccessPoint_destroy $point
  }
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(GLOBAL_ROUTE_ADJUSTMENT)
  global_route -allow_congestion
  write_db $::env(RESULTS_DIR)/${stem}_window.odb
  exit 0
}
if {$violations == 0} {
  window_info "pass $pass round $round: window routed without violations, [dict size $released] held nets rerouted"
}

# OLD WIRES
# The last windows (route_fixes.tcl) route again nets that had wires, and route_fixes.tcl counted
# the markers that named each window's nets before (WINDOW_MARKERS). A window that ends with more
# markers than that gives every net of it its old wires back, from the database ahead of
# route_fixes.tcl (WINDOW_FALLBACK_ODB), unless one of them changed its pins. On t19r4 the window
# over the detailed route's patch ended with 294 markers where the route had left 61, and LVS then
# found 9 shorts where it had found 5 (runs/trial-19.rst).
set old_wires 0
if {$violations > 0 && [info exists ::env(WINDOW_FALLBACK_ODB)]} {
  if {![regexp {_(\d+)$} $stem -> window]} {
    window_error 957 "no window number in the stem $stem"
  }
  set entry {}
  set file [open $::env(WINDOW_MARKERS)]
  foreach line [split [string trim [read $file]] "\n"] {
    set fields [split $line " "]
    if {[llength $fields] != 3} {
      window_error 957 "unparsed line '$line' of $::env(WINDOW_MARKERS)"
    }
    if {[lindex $fields 0] == $window} {
      set entry $fields
    }
  }
  close $file
  if {![llength $entry]} {
    window_error 957 "window $window is not in $::env(WINDOW_MARKERS)"
  }
  lassign $entry - before allowed
  if {$allowed && $violations > $before} {
    # The old wires come into the window, and go into the base with the window's other nets. An
    # append of a wire that an extraction had ordered, with the pins in its path, left an empty
    # wire in a test on t19r4's databases; the router's own wires, which the stage now keeps
    # throughout (route_repair.tcl), copy whole. The check below stops on an empty copy.
    set fallback [odb::dbDatabase_create]
    odb::read_db $fallback $::env(WINDOW_FALLBACK_ODB)
    set fallback_block [[$fallback getChip] getBlock]
    foreach net [$block getNets] {
      if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
      set source [$fallback_block findNet [$net getName]]
      if {$source eq "NULL" || [$source getWire] eq "NULL" ||
          [llength [$source getITerms]] != [llength [[$base_block findNet [$net getName]] getITerms]]} {
        window_error 957 "net [$net getName] has no old wires for its pins"
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      set wire [odb::dbWire_create $net]
      $wire append [$source getWire]
      if {[wire_shapes $wire] ne [wire_shapes [$source getWire]] || [wire_pins $wire] ne [wire_pins [$source getWire]]} {
        window_error 957 "the old wires of net [$net getName] changed in the copy"
      }
      incr old_wires
    }
    odb::dbDatabase_destroy $fallback
    utl::warn FLW 956 "window $stem: $violations markers, where its nets had $before before; its $old_wires\
      nets keep their old wires from $::env(WINDOW_FALLBACK_ODB)"
  }
}

# COPY INTO THE BASE DATABASE
# Each copy is checked shape by shape and pin by pin. Nothing was removed within
# WINDOW_MARGIN_UM of a touched net's guides and pins, so every routed shape must keep a micron
# inside that. Old wires lay there before, and are not held to it.
if {[llength [$base_block getVias]] != [llength [$block getVias]]} {
  window_error 932 "the window route made new vias, which the copy cannot carry"
}
set clear [expr {$margin - $dbu}]
set copied 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set target [$base_block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    window_error 934 "net $name was not routed in the window"
  }
  if {[$target getWire] ne "NULL"} {
    odb::dbWire_destroy [$target getWire]
  }
  set wire [odb::dbWire_create $target]
  $wire append [$net getWire]
  set shapes [wire_shapes $wire]
  if {$shapes ne [wire_shapes [$net getWire]] || [wire_pins $wire] ne [wire_pins [$net getWire]]} {
    window_error 935 "net $name changed in the copy"
  }
  foreach shape $shapes {
    lassign [lrange $shape end-3 end] x1 y1 x2 y2
    if {!$old_wires && [llength $shape] == 5 && ![within_reach $x1 $y1 $x2 $y2 $clear]} {
      window_error 936 "net $name was routed within a micron of the window's edge, at {$shape}"
    }
  }
  incr copied
}
odb::write_db $base $::env(WINDOW_OUTPUT_ODB)
window_info "$copied nets copied, written to $::env(WINDOW_OUTPUT_ODB)"
