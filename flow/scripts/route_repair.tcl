source [file join [file dirname [info script]] stage_summary.tcl]
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# ROUTED PARASITICS
# Extraction alone does not annotate the timer, and an estimate from the global routes ahead of it
# stops repair_design with EST-0104, so the extraction goes through a SPEF, read for each corner.
# Nets that repair adds or changes fall back to wire load models (EST-0027) until the reroute.
proc routed_parasitics {} {
  set spef $::env(RESULTS_DIR)/5_2_repair.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc placement_snapshot {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $places
}

routed_parasitics
stage_summary route_repair "routed, before repair"

# REPAIR
# The flow's helpers take the stage's margins and move lists from the environment. Setup repair is
# bounded by passes, since after routing it works endpoint by endpoint.
set before [placement_snapshot]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(GLOBAL_ROUTE_ADJUSTMENT)
set_global_routing_layer_adjustment $::env(UPPER_ROUTE_LAYERS) $::env(UPPER_ROUTE_ADJUSTMENT)
global_route -start_incremental

# PORT REGISTER CLOCKS
# The tree's last balance is judged on extracted parasitics, in one pass, since the new clock nets
# have no wires until the reroute below.
set ::port_clock_passes 1
source [file join [file dirname [info script]] port_clock_balance.tcl]

repair_design_helper
stage_summary route_repair "after design repair"
if {$::env(ROUTE_REPAIR_MAX_PASSES) > 0} {
  set ::env(TNS_END_PERCENT) $::env(ROUTE_REPAIR_TNS_END_PERCENT)
  repair_timing_helper -setup -max_passes $::env(ROUTE_REPAIR_MAX_PASSES)
  stage_summary route_repair "after setup repair"
}
repair_timing_helper -hold
stage_summary route_repair "after hold repair"
# Only the new and resized cells may move: on trial 8's routed database, legalizing with every cell
# free moved cells all over the die and cost the wires of 9,449 nets.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
  if {[dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement {*}$::env(ROUTE_PLACEMENT_ARGS)
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# REROUTE
# Every net on a new, moved or resized cell loses its wires, and the router draws them again.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] $net
  }
}
set rerouted 0
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
utl::info FLW 871 "route_repair: [dict size $touched] nets touched, wires removed from $rerouted"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_route_repair.rpt

set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_repair_drc.rpt -verbose 1 \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)]
detailed_route {*}$route_args
if {![design_is_routed]} {
  utl::error FLW 872 "route_repair: nets are left unrouted after the repair"
}

routed_parasitics
stage_summary route_repair "after repair and routing"
orfs_write_db $::env(RESULTS_DIR)/5_2_repair.odb
