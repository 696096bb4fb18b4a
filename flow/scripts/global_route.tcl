# ROUTING LAYERS
# Signals keep to M2 to M7 and the clock to M4 to M7. M8 and M9 carry only the grid.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(GLOBAL_ROUTE_ADJUSTMENT)
set_global_routing_layer_adjustment $::env(UPPER_ROUTE_LAYERS) $::env(UPPER_ROUTE_ADJUSTMENT)

# CLOCK NET RULES
# The tree builder gives the root net of every clock gate's subtree a double-spacing rule, and it
# stacks many of those roots in rows across the band, where they alone overflowed the horizontal
# layers. Only the trunk from each clock port, down to the clock gates, keeps its rule.
set block [ord::get_db_block]
set is_buffer {}
set trunk {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port [$block findBTerm [get_full_name $source]]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} continue
    set nets [list [$port getNet]]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      dict set trunk [$net getName] 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {![dict exists $is_buffer [$master getName]]} {
          set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
          dict set is_buffer [$master getName] [expr {$cell ne "" && [get_property $cell is_buffer]}]
        }
        if {![dict get $is_buffer [$master getName]]} continue
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
      }
    }
  }
}
set released 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL" || [dict exists $trunk [$net getName]]} continue
  $net setNonDefaultRule NULL
  incr released
}
utl::info FLW 861 "global_route: non-default rule kept on [dict size $trunk] trunk nets, taken off $released others"

# WIRE CAPACITANCE
# The platform's layer capacitances fall short of the extraction on the layers that carry the long
# nets. On trial 18's routes the extracted capacitance was 1.10 times the estimate on M2, 1.20 on
# M4, 1.33 on M6 and 1.24 on M7, and the stage ended 128 ps above the routed setup slack at SS.
# With these values the estimate on the same routes fell to -82.1 ps against the routed -132.4 ps.
# set_layer_rc writes both values and takes a resistance it is not given as 0, on the timer's layers
# and on the database's. Trials 18 and 19 set only the capacitance, so their stage had no wire
# resistance on these four layers, for the router's resistance-aware layer choice too. With the
# platform's resistances put back, trial 19's estimate on its own global routes went from -2.8 to
# -140.5 ps at SS and from 95 to 1,121 slew misses, against -151.3 ps and 1,349 routed
# (runs/trial-19.rst). Each call therefore repeats the platform's resistance (setRC.tcl).
set_layer_rc -layer M2 -resistance 4.62311E-02 -capacitance 0.203
set_layer_rc -layer M4 -resistance 2.03083E-02 -capacitance 0.227
set_layer_rc -layer M6 -resistance 1.18619E-02 -capacitance 0.234
set_layer_rc -layer M7 -resistance 1.25311E-02 -capacitance 0.182

# REPAIR EFFORT
# The stage's setup repair covers GLOBAL_ROUTE_TNS_END_PERCENT of the violating endpoints. On
# trial 22 one pass over 10% (677 of 6,776 endpoints) went at 3.4 iterations a minute, its worst
# slack stood at -126.2 ps from the 15th iteration to the 57th, and the pass would have taken over
# three hours (runs/trial-22.rst); the repair after routing takes up what the stage leaves. Its
# margin covers the resistance to the far sinks of long nets, which the estimate still misses: on
# trial 18, 99% of the routed misses lay within 50 ps of failing on the scaled estimate.
set ::env(TNS_END_PERCENT) $::env(GLOBAL_ROUTE_TNS_END_PERCENT)
set ::env(SETUP_SLACK_MARGIN) $::env(GLOBAL_ROUTE_SETUP_MARGIN)
# Design repair leaves a slew margin for what the estimate still misses after routing, mostly the
# detailed route's vias (55% more than the global routes' on trial 19's slew misses). On trial 19's
# global routes with the platform's resistances, a 10% margin would have taken in 1,209 of the 1,349
# pins that missed the limit at SS after routing (runs/trial-19.rst).
set ::env(SLEW_MARGIN) $::env(GLOBAL_ROUTE_SLEW_MARGIN)

# LEGALIZATION REACH
# The stage legalizes its repair buffers with the placer's default reach of 27 um. On trial 13,
# 17 of the long-wire buffers that design repair put over the 84 um macros lay farther than that
# from a row, and the stage stopped with DPL-0036. Its calls without arguments take
# ROUTE_PLACEMENT_ARGS instead.
if {[info commands ::detailed_placement_default] eq ""} {
  rename ::detailed_placement ::detailed_placement_default
}
proc ::detailed_placement {args} {
  if {![llength $args]} { set args $::env(ROUTE_PLACEMENT_ARGS) }
  ::detailed_placement_default {*}$args
}

# REPAIRS' INCREMENTAL ROUTES
# The repairs reroute each net that they change in the global router, with the layer choice that the
# router last ran with; `global_route -start_incremental` alone turns the resistance-aware choice off,
# `-end_incremental -resistance_aware` on. With the platform's resistances on every layer, trial 20's
# design repair ran its reroutes with that choice on: 45% of the repair took 40 minutes (trial 19: 335
# s for all of it) and it then stopped with GRT-0183, heap underflow in 3D maze routing, on a net that
# it had just made. With the choice off for the whole stage, the repair ran to its end (1,489
# buffers in 34 minutes), but the stage's routing without it left setup at -404.7 ps (runs/trial-20.rst).
# The choice is therefore kept for the stage's routing and for its incremental ends, and turned off
# for the setup and hold repair's own reroutes (below). Turned off for design repair too, it made
# that repair five times faster, but it still stopped with GRT-0183 on the same net at the same point
# (fourth start), and design repair now routes nothing.

# DESIGN REPAIR ON THE ROUTED ESTIMATE, WITHOUT ROUTING ITS NEW NETS
# The net of GRT-0183 was driven by a long-wire buffer that the repair had just put inside a context
# SRAM, whose blockages left the router no path to the buffer's pin. The flow legalizes such
# buffers only after the repair, but the repair routes every new net at once, and after the error
# the router's state is broken (GRT-0229 on its next call, fifth start; runs/trial-20.rst).
# The repair therefore keeps the global routes' parasitics of every net that it does not change and
# estimates the nets that it makes or changes from their Steiner trees, as at placement, with no
# routing; the flow then legalizes its buffers and routes their nets in one incremental pass. On
# trial 19's global route database with the platform's resistances, the repair so set up found 433
# nets over the slew limit with the 10% margin (1,121 pins over the limit itself) and inserted 397
# buffers; on the placement estimate alone it found 77 nets (39 pins over the limit).
proc macro_overlaps {} {
  set block [ord::get_db_block]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros [$inst getBBox] }
  }
  set overlaps 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![[$inst getMaster] isCore]} continue
    set box [$inst getBBox]
    foreach macro $macros {
      if {[$box xMax] > [$macro xMin] && [$box xMin] < [$macro xMax] &&
          [$box yMax] > [$macro yMin] && [$box yMin] < [$macro yMax]} {
        incr overlaps
        break
      }
    }
  }
  return $overlaps
}
if {[info commands ::repair_design_default] eq ""} {
  rename ::repair_design_helper ::repair_design_default
}
# The global router learns of the nets that the repair makes only while it is in incremental mode:
# in trial 20's sixth start the repair ran outside it, and the legalization after it crashed in the
# router's callback for a moved cell whose net it did not know (signal 11 in addDirtyNet). The repair
# therefore runs inside an incremental round of its own, which legalizes its buffers and routes their
# nets, as an ECO round does; the flow's own round after it then finds nothing to do.
proc ::repair_design_helper {} {
  set res_aware [expr {$::env(ENABLE_RESISTANCE_AWARE) ? "-resistance_aware" : ""}]
  est::set_parasitics_src placement
  global_route -start_incremental
  ::repair_design_default
  utl::info FLW 882 "global_route: design repair left [macro_overlaps] cells over macros, legalized next"
  detailed_placement
  global_route -end_incremental {*}$res_aware
  utl::info FLW 883 "global_route: [macro_overlaps] cells over macros after legalizing"
}

# BOUNDED SETUP REPAIR
# The stage's repair after global routing calls the flow's helper with no bound, and setup repair
# after the tree of trial 8 ran 40 minutes without gaining. Its passes are bounded here. Its
# iterations are not: with -max_iterations 150, trial 22's repair stopped with an assertion in the
# database's journal (odb::dbDatabase::commitEco, signal 6) at its 150th iteration, and the stage
# wrote no database (runs/trial-22.rst).
if {[info commands ::repair_timing_unbounded] eq ""} {
  rename ::repair_timing_helper ::repair_timing_unbounded
}
proc ::repair_timing_helper {args} {
  grt::set_resistance_aware 0
  ::repair_timing_unbounded -max_passes $::env(GLOBAL_ROUTE_REPAIR_MAX_PASSES) {*}$args
}
