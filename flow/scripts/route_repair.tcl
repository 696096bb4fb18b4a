source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables route
load_design 5_2_route.odb 5_1_grt.sdc
source [file join [file dirname [info script]] stage_summary.tcl]
source [file join [file dirname [info script]] routed_parasitics.tcl]
source [file join [file dirname [info script]] eco_reach.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]

# A cell's place is its footprint, location and orientation. The kit's flavors of one cell share
# their layout but for the implant, so a swap of flavor keeps its wires: on trial 18 the setup pass
# swapped 1,366 cells that way, and taking the wires off their nets made the reroute far larger.
proc cell_place {inst} {
  set footprint [regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] {}]
  return [list $footprint [$inst getLocation] [$inst getOrient]]
}

proc placement_snapshot {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [cell_place $inst]
  }
  return $places
}

proc signal_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    return ""
  }
  return [$net getName]
}

proc connection_snapshot {} {
  set connections {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      dict set connections [$inst getName]/[[$iterm getMTerm] getName] [signal_net $iterm]
    }
  }
  return $connections
}

# ROUTED PARASITICS
# Nets that repair adds or changes fall back to wire load models (EST-0027) until the reroute.
routed_parasitics $::env(RESULTS_DIR)/5_2_repair.spef
stage_summary route_repair "routed, before repair"

# REPAIR
# The flow's helpers take the stage's margins and move lists from the environment. Setup repair is
# bounded by passes, since after routing it works endpoint by endpoint.
set before [placement_snapshot]
set connected [connection_snapshot]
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

if {$::env(ROUTE_REPAIR_DESIGN)} {
  repair_design_helper
  stage_summary route_repair "after design repair"
} else {
  utl::info FLW 879 "route_repair: design repair left out (ROUTE_REPAIR_DESIGN = 0)"
}
if {$::env(ROUTE_REPAIR_MAX_PASSES) > 0} {
  set ::env(TNS_END_PERCENT) $::env(ROUTE_REPAIR_TNS_END_PERCENT)
  set ::env(SETUP_MOVE_SEQUENCE) $::env(ROUTE_REPAIR_SETUP_SEQUENCE)
  set ::env(SKIP_LAST_GASP) 1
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
  if {[dict get $before $name] ne [cell_place $inst]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement {*}$::env(ROUTE_PLACEMENT_ARGS)
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# REROUTE
# Every net on a new, moved or resized cell loses its wires and is routed globally again, and so
# does every net that gained or lost a pin, which pin swaps and buffer removal do without moving a
# cell. A change of flavor alone keeps the wires. The detailed route follows in windows, in
# sessions of their own (route_window.tcl and eco_route.tcl).
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [cell_place $inst]
  set moved [expr {![dict exists $before $name] || [dict get $before $name] ne $now}]
  foreach iterm [$inst getITerms] {
    set pin $name/[[$iterm getMTerm] getName]
    set net [signal_net $iterm]
    set old ""
    if {[dict exists $connected $pin]} {
      set old [dict get $connected $pin]
      dict unset connected $pin
    }
    if {!$moved && $net eq $old} continue
    foreach changed [list $net $old] {
      if {$changed ne "" && [$block findNet $changed] ne "NULL"} {
        dict set touched $changed [$block findNet $changed]
      }
    }
  }
}
dict for {pin old} $connected {
  if {$old ne "" && [$block findNet $old] ne "NULL"} {
    dict set touched $old [$block findNet $old]
  }
}

# Wires of other nets over a new, moved or resized cell are routed afresh too, since the window
# route holds them as fixed and never checks them against the cell.
set placed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [cell_place $inst]} {
    lappend placed $inst
  }
}
set covered [nets_over_cells $placed [[[ord::get_db_tech] findLayer M2] getSpacing]]
foreach net $covered {
  dict set touched [$net getName] $net
}
utl::info FLW 875 "route_repair: [llength $placed] cells placed, [llength $covered] nets with wires over them"
set rerouted 0
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
utl::info FLW 871 "route_repair: [dict size $touched] nets touched, wires removed from $rerouted"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_route_repair.rpt

# WIRES OF UNTOUCHED NETS
# Every untouched net gets its wires back from the routed database that the stage started from:
# its cells kept their places and footprints and its pins their nets, so the old route still fits.
# - The global router's incremental end routes again every net that it holds dirty, the nets of a
#   flavor swap too, and takes their wires off. On trial 19, whose setup repair swapped 1,206
#   cells, 3,021 nets that the repair had not touched were left without wires, and the windows
#   below, which route only the touched nets, left them open (runs/trial-19.rst).
# - The extraction at the start of the session orders every net's wires again, with the pins in
#   the path. The shapes stay, but on t19r4, written that way, sign-off found 31 wire pieces on M2
#   missing from the GDS, each a stub of 3 nm with an extension at a path's end (runs/trial-19.rst).
#   The router's own encoding, as in the routed database, streams whole.
# Every copy is checked shape by shape and pin by pin against its source.
set routed_db [odb::dbDatabase_create]
odb::read_db $routed_db $::env(RESULTS_DIR)/5_2_route.odb
set routed_block [[$routed_db getChip] getBlock]
set restored 0
set replaced 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} ||
      [dict exists $touched [$net getName]] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  set source [$routed_block findNet [$net getName]]
  if {$source eq "NULL" || [$source getWire] eq "NULL"} {
    utl::error FLW 876 "route_repair: net [$net getName] has no wires, and had none before the repair"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr replaced
  } else {
    incr restored
  }
  set wire [odb::dbWire_create $net]
  $wire append [$source getWire]
  if {[wire_shapes $wire] ne [wire_shapes [$source getWire]] || [wire_pins $wire] ne [wire_pins [$source getWire]]} {
    utl::error FLW 877 "route_repair: the wires of net [$net getName] changed in the copy"
  }
}
odb::dbDatabase_destroy $routed_db
utl::info FLW 878 "route_repair: wires of [expr {$restored + $replaced}] untouched nets copied from the routed\
  database, $restored of them without wires after the repair"

# WINDOWS
set margin [expr {round($::env(ROUTE_WINDOW_MARGIN_UM) * $dbu)}]
write_windows route_repair [dict values $touched] $margin $::env(RESULTS_DIR)/5_2_repair_nets.txt
orfs_write_db $::env(RESULTS_DIR)/5_2_repair.odb
