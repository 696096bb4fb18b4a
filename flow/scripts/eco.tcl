source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] eco_reach.tcl]
set started [clock seconds]

proc eco_error {id message} {
  utl::error FLW $id "eco: $message"
}

proc eco_info {message} {
  utl::info FLW 900 [format "eco: %s (%d s)" $message [expr {[clock seconds] - $::started}]]
}

# BASE DATABASE
foreach name {ECO_BASE_ODB ECO_BASE_CHAINS} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    eco_error 901 "$name is not set or not readable"
  }
}
read_db $::env(ECO_BASE_ODB)
read_sdc $::env(RESULTS_DIR)/5_route.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]

# The base was filled after routing, so the fill comes out before the new cells go in.
remove_fillers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(GLOBAL_ROUTE_ADJUSTMENT)
set_global_routing_layer_adjustment $::env(UPPER_ROUTE_LAYERS) $::env(UPPER_ROUTE_ADJUSTMENT)
# A netlist run (make eco-netlist) edits a database that is not routed yet, and routes nothing.
set netlist_run [info exists ::env(ECO_NETLIST_ODB)]
if {!$netlist_run} {
  global_route -start_incremental
}
eco_info "base read, fill removed[expr {$netlist_run ? "" : ", incremental global route started"}]"

# NETLIST QUERIES
proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    eco_error 902 "no instance $name in the base"
  }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    eco_error 903 "[$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_buffer {inst} {
  set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
  return [expr {$cell ne "" && [get_property $cell is_buffer]}]
}

proc is_inverter {inst} {
  set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
  return [expr {$cell ne "" && [get_property $cell is_inverter]}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  lassign [centre $a] ax ay
  lassign [centre $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# The net that a repair buffer chain starts from.
proc unbuffered {net} {
  while {[set driver [driver_of $net]] ne "NULL" && [is_buffer [$driver getInst]]} {
    set net [pin_net [$driver getInst] A]
  }
  return $net
}

# NEW CELLS
# Every net that a new cell or a moved pin touches is remembered, since its wire has to be rerouted.
set new_cells {}
set touched [dict create]

proc touch {net} {
  dict set ::touched [$net getName] $net
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    eco_error 904 "net $name exists already"
  }
  touch $net
  return $net
}

# A new cell starts beside a given cell, or else at the mean place of the base cells on its nets, or
# on the anchor when its nets are all new, and is legalized later.
proc add_cell {master name connections {beside ""}} {
  set cell [odb::dbInst_create $::block [$::db findMaster $master] $name]
  if {$cell eq "NULL"} {
    eco_error 905 "cannot create $name of $master"
  }
  set xs {}
  set ys {}
  foreach {pin net} $connections {
    set iterm [$cell findITerm $pin]
    if {$iterm eq "NULL"} {
      eco_error 906 "$master has no pin $pin"
    }
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {$inst ni $::new_cells && [$inst isPlaced]} {
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
    $iterm connect $net
    touch $net
  }
  if {$beside ne ""} {
    $cell setLocation {*}[$beside getLocation]
  } elseif {[llength $xs]} {
    $cell setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
      [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  } else {
    $cell setLocation {*}$::anchor
  }
  $cell setPlacementStatus PLACED
  lappend ::new_cells $cell
  return $cell
}

proc move_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
}

# A gate whose output has lost its last load is removed, and so in turn are the gates that fed only
# it. The removed cells are counted by make eco-compare.
set removed_cells {}
proc drop_unloaded {net} {
  if {[llength [$net getBTerms]]} return
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
  }
  set driver [driver_of $net]
  if {$driver eq "NULL"} return
  set inst [$driver getInst]
  if {[$inst findITerm CLK] ne "NULL" || [[$inst getMaster] isBlock] || [pin_function [[$inst getMaster] getName] [[$driver getMTerm] getName]] eq ""} return
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  lappend ::removed_cells "[$inst getName] ([[$inst getMaster] getName])"
  odb::dbInst_destroy $inst
  dict unset ::touched [$net getName]
  odb::dbNet_destroy $net
  foreach input $inputs {
    touch $input
    drop_unloaded $input
  }
}

# Nets that carry one signal through repair buffers and inverters, each with 1 where it carries the
# signal itself and 0 where it carries the complement.
proc family {net} {
  set members [dict create [$net getName] 1]
  set queue [list [list $net 1]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry current polarity
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        set next $polarity
      } elseif {[is_inverter $inst]} {
        set next [expr {!$polarity}]
      } else {
        continue
      }
      set output [pin_net $inst Y]
      dict set members [$output getName] $next
      lappend queue [list $output $next]
    }
  }
  return $members
}

proc in_family {members net} {
  return [expr {$net ne "NULL" && [dict exists $members [$net getName]]}]
}

# The net at the head of a family, with 1 where it carries the signal and 0 for its complement.
proc family_root {net} {
  set polarity 1
  while {[set driver [driver_of $net]] ne "NULL"} {
    set inst [$driver getInst]
    if {[is_inverter $inst]} {
      set polarity [expr {!$polarity}]
    } elseif {![is_buffer $inst]} {
      break
    }
    set net [pin_net $inst A]
  }
  return [list $net $polarity]
}

# Logic loads of a family, as instance, pin and polarity.
proc family_loads {members} {
  set loads {}
  dict for {name polarity} $members {
    foreach iterm [[$::block findNet $name] getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [is_buffer $inst] || [is_inverter $inst]} continue
      set pin [[$iterm getMTerm] getName]
      if {$pin in {SI SE}} continue
      lappend loads [list $inst $pin $polarity]
    }
  }
  return $loads
}

# A gate's output value for given input values, from its Liberty function.
proc output_value {inst values} {
  set cell [lindex [get_lib_cells */[[$inst getMaster] getName]] 0]
  set ports [$cell liberty_port_iterator]
  set function ""
  while {[$ports has_next]} {
    set port [$ports next]
    if {[$port function] ne ""} { set function [$port function] }
  }
  $ports finish
  array set value $values
  return [expr [string map {* && + ||} [regsub -all {[A-Za-z_][A-Za-z0-9_]*} $function {$value(&)}]]]
}

# BOOLEAN FUNCTIONS
# Synthesis may build each signal that the ECO changes in any form of gates, so the points are found
# by their functions and not by cell types. A net's function over a few leaf signals is a bit mask
# with a bit for each case of the leaves, from the Liberty functions of the gates between them.
set function_exprs [dict create]
proc pin_function {master pin} {
  set key $master/$pin
  if {![dict exists $::function_exprs $key]} {
    set expression ""
    set cell [lindex [get_lib_cells -quiet */$master] 0]
    if {$cell ne ""} {
      set ports [$cell liberty_port_iterator]
      while {[$ports has_next]} {
        set port [$ports next]
        if {[$port name] eq $pin && [$port function] ne ""} {
          set expression [string map {* & + | ! ~} [regsub -all {[A-Za-z_][A-Za-z0-9_]*} [$port function] {$v(&)}]]
        }
      }
      $ports finish
    }
    dict set ::function_exprs $key $expression
  }
  return [dict get $::function_exprs $key]
}

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getMTerm] getName]
    }
  }
  return ""
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Leaves are given as families (see family), and the key "" holds the mask of all cases.
proc make_leaves {families} {
  set cases [expr {1 << [llength $families]}]
  set full [expr {(1 << $cases) - 1}]
  set leaves [dict create "" $full]
  set index 0
  foreach members $families {
    set mask 0
    for {set case 0} {$case < $cases} {incr case} {
      if {($case >> $index) & 1} { set mask [expr {$mask | (1 << $case)}] }
    }
    dict for {name polarity} $members {
      dict set leaves $name [expr {$polarity ? $mask : ~$mask & $full}]
    }
    incr index
  }
  return $leaves
}

# The function of a net over the leaves, or "" where its cone reaches a register, a port or a net
# that is not a leaf within the given depth of gates.
proc net_function {net leaves {depth 8}} {
  if {$net eq "NULL"} { return "" }
  if {[dict exists $leaves [$net getName]]} {
    return [dict get $leaves [$net getName]]
  }
  set driver [driver_of $net]
  if {$depth == 0 || $driver eq "NULL"} { return "" }
  set inst [$driver getInst]
  set expression [pin_function [[$inst getMaster] getName] [[$driver getMTerm] getName]]
  if {$expression eq "" || [$inst findITerm CLK] ne "NULL"} { return "" }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set value [net_function [$iterm getNet] $leaves [expr {$depth - 1}]]
    if {$value eq ""} { return "" }
    set v([[$iterm getMTerm] getName]) $value
  }
  return [expr "($expression) & [dict get $leaves {}]"]
}

# The mask of a condition over named leaves, in the order that make_leaves numbers them.
proc truth_table {names condition} {
  set mask 0
  for {set case 0} {$case < (1 << [llength $names])} {incr case} {
    set index 0
    foreach name $names {
      set $name [expr {($case >> $index) & 1}]
      incr index
    }
    if [expr $condition] { set mask [expr {$mask | (1 << $case)}] }
  }
  return $mask
}

# 1 where a function equals the target on every case of the care mask, 0 where it equals the
# target's complement there, and "" otherwise.
proc match {function target care} {
  if {$function eq ""} { return "" }
  if {(($function ^ $target) & $care) == 0} { return 1 }
  if {((~$function ^ $target) & $care) == 0} { return 0 }
  return ""
}

# A family with inverted polarities, for a net that carries the complement of the signal.
proc complement {members} {
  return [dict map {name polarity} $members { expr {!$polarity} }]
}

# Nets that other gates build from the same inputs as the gate that drives a net, with its function
# (1) or its complement (0), as net and polarity: a NOR2 beside an OR2, say.
proc twins {net} {
  set driver [driver_of $net]
  if {$driver eq "NULL" || [is_buffer [$driver getInst]] || [is_inverter [$driver getInst]] ||
      [[$driver getInst] findITerm CLK] ne "NULL"} {
    return {}
  }
  set gate [$driver getInst]
  set inputs {}
  foreach iterm [$gate getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [family [lindex [family_root [$iterm getNet]] 0]]
    }
  }
  if {![llength $inputs] || [llength $inputs] > 6} {
    return {}
  }
  set leaves [make_leaves $inputs]
  set own [net_function $net $leaves 1]
  set full [dict get $leaves {}]
  set seen [dict create [$gate getName] 1]
  set found {}
  dict for {name polarity} [lindex $inputs 0] {
    foreach iterm [[$::block findNet $name] getITerms] {
      set other [$iterm getInst]
      if {![$iterm isInputSignal] || [dict exists $seen [$other getName]] || [is_buffer $other] ||
          [is_inverter $other]} continue
      dict set seen [$other getName] 1
      set output [output_net $other]
      set same [match [net_function $output $leaves 1] $own $full]
      if {$same eq ""} continue
      lappend found [list $output $same]
    }
  }
  return $found
}

# The family of a net, from the head of its chain of buffers and inverters, together with the
# families of that head's twins.
proc family_with_twins {net} {
  lassign [family_root $net] root polarity
  set members [family $root]
  foreach twin [twins $root] {
    lassign $twin other same
    eco_info "[$other getName] is [expr {$same ? "a copy" : "the complement"}] of [$root getName]"
    dict for {name twin_polarity} [family $other] {
      dict set members $name [expr {$same ? $twin_polarity : !$twin_polarity}]
    }
  }
  return [expr {$polarity ? $members : [complement $members]}]
}

# ARBITER IN THE BASE
# The arbiter's nets lose their names in synthesis or to the repair buffers of the routed base.
# The header registers keep theirs, and so do the nets u_buffer.any_grant and u_buffer.side_grant.
# any_grant is slot_free & (payload_request | (atomic_valid & ~ack_valid)), so the slot and the
# payload request are the two nets of its cone over which it has that function.
set ack_register [find_inst {ack_hdr_valid$_SDFFE_PN0P_}]
set atomic_register [find_inst {atomic_hdr_valid$_SDFFE_PN0P_}]
set reset_register [find_inst {buffer_rst_n$_DFF_P_}]
set ready_register [find_inst {rresp_in_ready$_SDFF_PN0_}]
set arrive_register [find_inst {u_buffer.arrive_valid$_SDFF_PN0_}]
set decide_register [find_inst {u_buffer.decide_valid$_SDFF_PN0_}]
set reference_register $ack_register
set anchor [$ack_register getLocation]

set not_ack [pin_net $ack_register QN]
set not_atomic [pin_net $atomic_register QN]
set ack_family [family $not_ack]
set atomic_family [family $not_atomic]

set any_grant [$block findNet u_buffer.any_grant]
set side_grant [$block findNet u_buffer.side_grant]
if {$any_grant eq "NULL" || $side_grant eq "NULL"} {
  eco_error 920 "u_buffer.any_grant or u_buffer.side_grant is gone from the base"
}

# Nets of a cone up to a number of gates deep, buffers and inverters not counted, each at the head
# of its buffer chain.
proc cone_nets {net levels} {
  set found [dict create]
  set queue [list [list $net $levels]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry current left
    set current [unbuffered $current]
    if {[dict exists $found [$current getName]]} continue
    dict set found [$current getName] $current
    set driver [driver_of $current]
    if {$driver eq "NULL" || [[$driver getInst] findITerm CLK] ne "NULL"} continue
    set inst [$driver getInst]
    set next [expr {[is_inverter $inst] ? $left : $left - 1}]
    if {$next < 0} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend queue [list [$iterm getNet] $next]
      }
    }
  }
  return [dict values $found]
}

set cuts {}
set cone [cone_nets $any_grant 3]
set cone_families [dict create]
foreach net $cone {
  dict set cone_families [$net getName] [family $net]
}
set any_target [truth_table {s p ack atomic} {$s && ($p || ($atomic && !$ack))}]
set header_families [list [complement $ack_family] [complement $atomic_family]]
foreach slot_net $cone {
  if {[in_family $ack_family $slot_net] || [in_family $atomic_family $slot_net]} continue
  foreach request_net $cone {
    if {$request_net eq $slot_net || [in_family $ack_family $request_net] ||
        [in_family $atomic_family $request_net]} continue
    foreach slot_sense {1 0} {
      foreach request_sense {1 0} {
        set slot_members [dict get $cone_families [$slot_net getName]]
        set request_members [dict get $cone_families [$request_net getName]]
        set leaves [make_leaves [list \
          [expr {$slot_sense ? $slot_members : [complement $slot_members]}] \
          [expr {$request_sense ? $request_members : [complement $request_members]}] \
          {*}$header_families]]
        if {[net_function $any_grant $leaves] eq $any_target} {
          lappend cuts [list $slot_net $slot_sense $request_net $request_sense]
        }
      }
    }
  }
}
if {![llength $cuts]} {
  eco_error 921 "no two nets of the cone of u_buffer.any_grant give it the function slot & (payload_request | (atomic_valid & ~ack_valid))"
}
# A cut on the nets themselves is taken before one on their complements.
set cuts [lsort -decreasing -integer -index 3 [lsort -decreasing -integer -index 1 $cuts]]
lassign [lindex $cuts 0] slot_free slot_sense payload_request request_sense
# The payload request is changed at the head of its chain, so that every copy of it changes.
lassign [family_root $payload_request] payload_request root_polarity
set request_sense [expr {$request_sense == $root_polarity}]
set slot_family [family_with_twins $slot_free]
set payload_family [family_with_twins $payload_request]
if {!$slot_sense} { set slot_family [complement $slot_family] }
if {!$request_sense} { set payload_family [complement $payload_family] }
lassign [family_root $side_grant] side_root side_sense
set side_family [family $side_root]
if {!$side_sense} { set side_family [complement $side_family] }
eco_info "slot [expr {$slot_sense ? "" : "~"}][$slot_free getName], payload request\
  [expr {$request_sense ? "" : "~"}][$payload_request getName], side grant [expr {$side_sense ? "" : "~"}][$side_root getName],\
  [llength $cuts] cuts of u_buffer.any_grant"

# The five signals that the arbiter's points are functions of. side_grant is raised only with
# payload_grant and atomic_valid, so the cases in which it is high without them are free.
set arbiter_names {ack s sg p atomic}
set arbiter_leaves [make_leaves [list [complement $ack_family] $slot_family $side_family $payload_family \
  [complement $atomic_family]]]
set arbiter_care [truth_table $arbiter_names {!$sg || ($s && $p && $atomic)}]

# Gates that a family drives directly and through one more gate, as instances.
proc near_gates {members} {
  set gates [dict create]
  foreach load [family_loads $members] {
    set inst [lindex $load 0]
    dict set gates [$inst getName] $inst
    set output [output_net $inst]
    if {$output eq "NULL"} continue
    foreach next [family_loads [family $output]] {
      dict set gates [[lindex $next 0] getName] [lindex $next 0]
    }
  }
  return [dict values $gates]
}

# The points, each as a list of gate and polarity of its output.
proc find_points {gates target} {
  set points {}
  foreach inst $gates {
    if {[$inst findITerm CLK] ne "NULL"} continue
    set polarity [match [net_function [output_net $inst] $::arbiter_leaves] $target $::arbiter_care]
    if {$polarity ne ""} {
      lappend points [list $inst $polarity]
    }
  }
  return $points
}

# ACK VALID IN THE ARBITER
# The ACK grant, ack_hdr_grant, is slot & ack_valid & ~side_grant, and the order table's free ACK
# offer is ~ack_valid | ack_hdr_grant. Gates that combine ack_valid with the slot or the payload
# request belong to the arbiter and take the arbiter's view of ack_valid, which an old atomic header
# clears, directly or through the cone of their output. The free offer instead takes the new ACK
# grant in place of its other term.
set ack_gates [near_gates $ack_family]
set ack_grants [find_points $ack_gates [truth_table $arbiter_names {$s && $ack && !$sg}]]
set offers [find_points $ack_gates [truth_table $arbiter_names {!$ack || ($s && !$sg)}]]
# Only a free offer that takes ack_valid itself can be rewired at its pins.
set direct [lmap load [family_loads $ack_family] { [lindex $load 0] getName }]
set offers [lmap point $offers { if {[[lindex $point 0] getName] ni $direct} continue; set point }]
if {![llength $ack_grants] || [llength $offers] != 1} {
  eco_error 923 "[llength $ack_grants] ACK grant gates and [llength $offers] free ACK offers that take ack_valid found by function"
}
lassign [lindex $ack_grants 0] ack_grant_gate ack_grant_sense
lassign [lindex $offers 0] offer_gate offer_sense
set arbiter_pins {}
foreach load [family_loads $ack_family] {
  lassign $load inst pin polarity
  if {$inst eq $offer_gate || [$inst findITerm CLK] ne "NULL"} continue
  set classes {}
  foreach other [$inst getITerms] {
    if {![$other isInputSignal] || [[$other getMTerm] getName] eq $pin || [$other getNet] eq "NULL"} continue
    foreach {class members} [list slot $slot_family payload $payload_family] {
      if {[in_family $members [$other getNet]]} { lappend classes $class }
    }
  }
  set function [net_function [output_net $inst] $arbiter_leaves]
  if {![llength $classes] && $function ne ""} {
    # A cone that closes over the five signals belongs to the arbiter where it depends on the slot
    # or the payload request.
    foreach name {s p} {
      set mask [truth_table $arbiter_names "\$$name"]
      set shift [expr {1 << [lsearch $arbiter_names $name]}]
      set low [expr {$function & ~$mask & [dict get $arbiter_leaves {}]}]
      set high [expr {($function & $mask) >> $shift}]
      if {$low != $high} { lappend classes $name }
    }
  }
  if {![llength $classes]} {
    eco_info "gate [$inst getName] ([[$inst getMaster] getName]) keeps ack_valid on $pin, outside the arbiter"
    continue
  }
  lappend arbiter_pins $load
  eco_info "arbiter gate [$inst getName] ([[$inst getMaster] getName]) takes [expr {$polarity ? "~" : ""}]ack_valid on $pin"
}
# The atomic offer is free, ~atomic_valid | atomic_hdr_grant, where atomic_hdr_grant is the slot's
# atomic grant, slot & ~payload_request & ~ack_valid & atomic_valid, or the side grant.
set atomic_offers [find_points [near_gates $atomic_family] \
  [truth_table $arbiter_names {!$atomic || ($s && !$p && !$ack) || $sg}]]
if {![llength $atomic_offers]} {
  eco_error 924 "no free atomic offer found by function"
}
lassign [lindex $atomic_offers 0] atomic_offer_gate atomic_offer_sense
eco_info "ACK grant [expr {$ack_grant_sense ? "" : "~"}][[output_net $ack_grant_gate] getName]\
  ([[$ack_grant_gate getMaster] getName]), free ACK offer [expr {$offer_sense ? "" : "~"}][[output_net $offer_gate] getName]\
  ([[$offer_gate getMaster] getName]), free atomic offer [expr {$atomic_offer_sense ? "" : "~"}][[output_net $atomic_offer_gate] getName]\
  ([[$atomic_offer_gate getMaster] getName])"

# RESET
# The ages clear with the buffer manager's reset register, which sits by the bank logic. The counts
# tap the net of its tree whose farthest pin is nearest the arbiter, since a tapped net is routed
# afresh, through an inverter beside the arbiter where that net carries rst_n.
set reset ""
dict for {name polarity} [family [pin_net $reset_register QN]] {
  set net [$block findNet $name]
  set farthest [tcl::mathfunc::max {*}[lmap iterm [$net getITerms] { distance [$iterm getInst] $ack_register }]]
  if {$reset eq "" || $farthest < $reset_reach} {
    set reset $net
    set reset_polarity $polarity
    set reset_reach $farthest
  }
}
eco_info [format "reset from %s, all of its pins within %.1f um of the arbiter" [$reset getName] \
  [expr {$reset_reach / double($dbu)}]]
if {!$reset_polarity} {
  set rst_n $reset
  set reset [new_net eco_reset]
  add_cell INVx2_ASAP7_75t_R eco_reset_gate [list A $rst_n Y $reset] $ack_register
}

# HEADER AGES
# Each count runs while its offer waits and stops at 8. An offer waits while its free offer is
# low, so that net serves as the count's inverted enable. The registers take the names that
# synthesis gives the revised RTL, and their QN gives each bit inverted.
set new_flops {}
proc age_counter {source offer_not} {
  set bits {}
  foreach bit {0 1 2 3} {
    lappend bits [new_net eco_${source}_age_$bit]
    lappend nexts [new_net eco_${source}_age_next_$bit]
  }
  foreach bit {0 1 2 3} {
    set flop [add_cell SDFHx1_ASAP7_75t_L "u_buffer.u_arbiter.${source}_age\\\[$bit\\\]\$_SDFF_PN0_" \
      [list D [lindex $nexts $bit] QN [lindex $bits $bit]]]
    lappend ::new_flops $flop
  }
  lassign $bits not0 not1 not2 not3
  lassign $nexts next0 next1 next2 next3
  set counting [new_net eco_${source}_counting]
  set stepping [new_net eco_${source}_stepping]
  set toggle1 [new_net eco_${source}_toggle_1]
  set carry1 [new_net eco_${source}_carry_1]
  set toggle2 [new_net eco_${source}_toggle_2]
  set full [new_net eco_${source}_full]
  set old [new_net eco_${source}_old]
  add_cell NOR2x2_ASAP7_75t_R eco_${source}_counting_gate [list A $offer_not B $::reset Y $counting] \
    $::ack_register
  add_cell AND2x2_ASAP7_75t_R eco_${source}_stepping_gate [list A $counting B $not3 Y $stepping]
  add_cell AND2x2_ASAP7_75t_R eco_${source}_next_0_gate [list A $stepping B $not0 Y $next0]
  add_cell XOR2x1_ASAP7_75t_R eco_${source}_toggle_1_gate [list A $not1 B $not0 Y $toggle1]
  add_cell AND2x2_ASAP7_75t_R eco_${source}_next_1_gate [list A $stepping B $toggle1 Y $next1]
  add_cell NOR2x1_ASAP7_75t_R eco_${source}_carry_1_gate [list A $not1 B $not0 Y $carry1]
  add_cell XNOR2x1_ASAP7_75t_R eco_${source}_toggle_2_gate [list A $not2 B $carry1 Y $toggle2]
  add_cell AND2x2_ASAP7_75t_R eco_${source}_next_2_gate [list A $stepping B $toggle2 Y $next2]
  add_cell NOR3x1_ASAP7_75t_R eco_${source}_full_gate [list A $not0 B $not1 C $not2 Y $full]
  add_cell INVx1_ASAP7_75t_R eco_${source}_old_gate [list A $not3 Y $old]
  add_cell OA21x2_ASAP7_75t_R eco_${source}_next_3_gate [list A1 $old A2 $full B $counting Y $next3]
  return [list $not3 $next3]
}

# The net of a signal, through a new inverter where the net found carries its complement.
proc signal_net {net sense name} {
  if {$sense} {
    return $net
  }
  set signal [new_net eco_$name]
  add_cell INVx2_ASAP7_75t_R eco_${name}_gate [list A $net Y $signal] [[driver_of $net] getInst]
  return $signal
}
lassign [age_counter ack [signal_net [output_net $offer_gate] $offer_sense ack_offer_free]] ack_young ack_next_old
lassign [age_counter atomic [signal_net [output_net $atomic_offer_gate] $atomic_offer_sense atomic_offer_free]] \
  atomic_young atomic_next_old

# GRANT
# An old header is a valid one whose age has reached 8. Payload_request is and'ed with neither
# header being old, at its root, so that every copy of it changes. The arbiter's ack_valid is
# cleared by an old atomic header unless the ACK is old too.
set atomic_old [new_net eco_atomic_header_old]
set atomic_old_not [new_net eco_atomic_header_old_n]
set ack_old_not [new_net eco_ack_header_old_n]
set ack_arbiter_not [new_net eco_ack_valid_arbiter_n]
set ack_arbiter [new_net eco_ack_valid_arbiter]
add_cell NOR2x1_ASAP7_75t_R eco_atomic_header_old_gate [list A $not_atomic B $atomic_young Y $atomic_old]
add_cell OR2x4_ASAP7_75t_R eco_atomic_header_old_n_gate [list A $not_atomic B $atomic_young Y $atomic_old_not]
add_cell OR2x4_ASAP7_75t_R eco_ack_header_old_n_gate [list A $not_ack B $ack_young Y $ack_old_not]
add_cell AO21x1_ASAP7_75t_R eco_ack_valid_arbiter_n_gate [list A1 $atomic_old A2 $ack_young B $not_ack Y $ack_arbiter_not]
add_cell INVx1_ASAP7_75t_R eco_ack_valid_arbiter_gate [list A $ack_arbiter_not Y $ack_arbiter]

set held_gates {}
proc hold_for_old_headers {net polarity name} {
  lappend ::held_gates eco_${name}_gate
  set driver [driver_of $net]
  set raw [new_net eco_${name}_raw]
  move_pin [$driver getInst] [[$driver getMTerm] getName] $raw
  if {$polarity} {
    add_cell AND3x2_ASAP7_75t_R eco_${name}_gate [list A $raw B $::ack_old_not C $::atomic_old_not Y $net]
  } else {
    if {![info exists ::header_old]} {
      set ::header_old [new_net eco_header_old]
      add_cell NAND2x1_ASAP7_75t_R eco_header_old_gate [list A $::ack_old_not B $::atomic_old_not Y $::header_old]
    }
    add_cell OR2x2_ASAP7_75t_R eco_${name}_gate [list A $raw B $::header_old Y $net]
  }
}

# Synthesis can also build payload_grant, slot & payload_request, from the slot and the terms of
# payload_request rather than from that net. Trial 18 has ~payload_grant as an OR3 of ~slot and
# the request's two terms. Such gates are found by their function and held at their outputs too.
set request_gate [[driver_of $payload_request] getInst]
set terms [dict create]
foreach iterm [$request_gate getITerms] {
  if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
    dict set terms [[lindex [family_root [$iterm getNet]] 0] getName] 1
  }
}
set candidates [dict create]
foreach term [dict keys $terms] {
  dict for {name polarity} [family [$block findNet $term]] {
    foreach iterm [[$block findNet $name] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && $inst ne $request_gate && ![is_buffer $inst] && ![is_inverter $inst]} {
        dict set candidates [$inst getName] $inst
      }
    }
  }
}

# The value of each input pin of a gate for given slot and term values, or nothing where an input
# is neither.
proc input_values {inst slot term_values} {
  set values {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    lassign [family_root $net] root polarity
    if {[in_family $::slot_family $net]} {
      set value [expr {[dict get $::slot_family [$net getName]] ? $slot : !$slot}]
    } elseif {[dict exists $term_values [$root getName]]} {
      set value [expr {$polarity ? [dict get $term_values [$root getName]] : ![dict get $term_values [$root getName]]}]
    } else {
      return ""
    }
    lappend values [[$iterm getMTerm] getName] $value
  }
  return $values
}

set term_names [dict keys $terms]
set width [expr {[llength $term_names] + 1}]
set grant_roots {}
dict for {name inst} $candidates {
  set same 1
  set inverse 1
  for {set case 0} {$case < (1 << $width) && ($same || $inverse)} {incr case} {
    set slot [expr {$case & 1}]
    set term_values [dict create]
    set bit 1
    foreach term $term_names {
      dict set term_values $term [expr {($case >> $bit) & 1}]
      incr bit
    }
    set values [input_values $inst $slot $term_values]
    if {$values eq ""} {
      set same 0
      set inverse 0
      break
    }
    set request [output_value $request_gate [input_values $request_gate $slot $term_values]]
    set grant [expr {$slot && $request == $request_sense}]
    set value [output_value $inst $values]
    if {$value != $grant} { set same 0 }
    if {$value == $grant} { set inverse 0 }
  }
  if {!$same && !$inverse} continue
  set output [pin_net $inst Y]
  eco_info "[expr {$same ? "" : "~"}]payload_grant [$output getName] from $name ([[$inst getMaster] getName])"
  lappend grant_roots [list $output $same]
}

set request_twin_list [twins $payload_request]
hold_for_old_headers $payload_request $request_sense payload_request
set request_twins 0
foreach twin $request_twin_list {
  lassign $twin net same
  lassign [family_root $net] net polarity
  hold_for_old_headers $net [expr {($same == $polarity) == $request_sense}] payload_request_twin_$request_twins
  incr request_twins
}
set grant_gates 0
foreach root $grant_roots {
  hold_for_old_headers {*}$root payload_grant_$grant_gates
  incr grant_gates
}

foreach load $arbiter_pins {
  lassign $load inst pin polarity
  move_pin $inst $pin [expr {$polarity ? $ack_arbiter_not : $ack_arbiter}]
}

# The free ACK offer takes the new ACK grant: each of its pins that does not carry ack_valid takes
# the grant or its complement, whichever gives ~ack_valid | ack_hdr_grant at its output, with the
# polarity that the ACK grant gate gives where that serves.
set offer_ack_pins [dict create]
set offer_other_pins {}
foreach iterm [$offer_gate getITerms] {
  if {![$iterm isInputSignal]} continue
  set net [$iterm getNet]
  if {[in_family $ack_family $net]} {
    dict set offer_ack_pins [[$iterm getMTerm] getName] [dict get $ack_family [$net getName]]
  } else {
    lappend offer_other_pins [[$iterm getMTerm] getName]
  }
}
set offer_expression [pin_function [[$offer_gate getMaster] getName] [output_pin $offer_gate]]
set ack_mask [truth_table {ack grant} {$ack}]
set grant_mask [truth_table {ack grant} {$grant}]
set offer_target [truth_table {ack grant} "[expr {$offer_sense ? "" : "!"}](!\$ack || \$grant)"]
set offer_choice ""
for {set choice 0} {$choice < (1 << [llength $offer_other_pins])} {incr choice} {
  array unset v
  dict for {pin polarity} $offer_ack_pins {
    set v($pin) [expr {$polarity ? ~$ack_mask & 15 : $ack_mask}]
  }
  set cost 0
  set index 0
  foreach pin $offer_other_pins {
    set positive [expr {($choice >> $index) & 1}]
    set v($pin) [expr {$positive ? $grant_mask : ~$grant_mask & 15}]
    if {$positive != $ack_grant_sense} { incr cost }
    incr index
  }
  if {[expr "($offer_expression) & 15"] == $offer_target && ($offer_choice eq "" || $cost < [lindex $offer_choice 1])} {
    set offer_choice [list $choice $cost]
  }
}
if {$offer_choice eq ""} {
  eco_error 926 "the free ACK offer [$offer_gate getName] ([[$offer_gate getMaster] getName]) cannot take the ACK grant at its pins"
}
set ack_grant [output_net $ack_grant_gate]
set offer_old_nets [lmap pin $offer_other_pins { [pin_net $offer_gate $pin] getName }]
set index 0
foreach pin $offer_other_pins {
  set positive [expr {([lindex $offer_choice 0] >> $index) & 1}]
  if {$positive == $ack_grant_sense} {
    move_pin $offer_gate $pin $ack_grant
  } else {
    if {![info exists ack_grant_other]} {
      set ack_grant_other [new_net eco_ack_grant_inverted]
      add_cell INVx1_ASAP7_75t_R eco_ack_grant_inverted_gate [list A $ack_grant Y $ack_grant_other] $offer_gate
    }
    move_pin $offer_gate $pin $ack_grant_other
  }
  eco_info "free ACK offer [$offer_gate getName] takes [expr {$positive ? "" : "~"}]ack_hdr_grant on $pin"
  incr index
}
foreach net $offer_old_nets {
  if {![dict exists $touched $net] || [$block findNet $net] eq "NULL"} continue
  drop_unloaded [$block findNet $net]
}
if {[llength $removed_cells]} {
  eco_info "removed, with no load left: [join $removed_cells {, }]"
}

# INPUT READY
# Ready rises only when the decide stage is sure to move, and payload_wins_next now joins that
# condition. The register's old input is rst_n & (~arrive_next | ~decide_next | assured), and the
# arrive and decide registers take rst_n & arrive_next and rst_n & decide_next, so the new input is
# the old one and'ed with ~(header_next_old & arrive input & decide input).
#
# The register sits by the input port, 260 um from the decide stage, and its input comes through
# repair buffers. The new gate goes in at the root of that chain, beside the arrive and decide
# registers, so that the buffers carry the new input.
set header_next_old [new_net eco_header_next_old]
set ready_hold_not [new_net eco_ready_hold_n]
set ready_next [new_net eco_ready_next]
set ready_load [list $ready_register D]
set ready_old [pin_net $ready_register D]
while {[set driver [driver_of $ready_old]] ne "NULL" && [is_buffer [$driver getInst]]} {
  set ready_load [list [$driver getInst] A]
  set ready_old [pin_net [$driver getInst] A]
}
add_cell OR2x4_ASAP7_75t_R eco_header_next_old_gate [list A $ack_next_old B $atomic_next_old Y $header_next_old]
add_cell NAND3x2_ASAP7_75t_R eco_ready_hold_n_gate [list A $header_next_old B [pin_net $arrive_register D] \
  C [pin_net $decide_register D] Y $ready_hold_not]
move_pin {*}$ready_load $ready_next
add_cell AND2x2_ASAP7_75t_R eco_ready_next_gate [list A $ready_old B $ready_hold_not Y $ready_next]
eco_info "[llength $new_cells] cells added, [llength $new_flops] of them registers"

# PLACEMENT
# Every cell of the base is locked while the detailed placer legalizes the new ones, so that
# nothing else moves, and is set back to PLACED afterwards.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $new_cells} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# The new cells are padded by two sites a side, so that they spread over the gaps that the fill
# left and their pins find free tracks above them.
set_placement_padding -instances [get_cells [lmap cell $new_cells { $cell getName }]] -left 2 -right 2
detailed_placement -max_displacement {40 20}
set_placement_padding -instances [get_cells [lmap cell $new_cells { $cell getName }]] -left 0 -right 0
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
eco_info "[llength $new_cells] new cells placed, [llength $locked] cells held"

# Wires of the base that now lie over a new cell are routed afresh. On trial 18 base M2 wires
# crossed five of the new age registers, and LVS found them as shorts after the window route.
set covered [nets_over_cells $new_cells [[[$db getTech] findLayer M2] getSpacing]]
foreach net $covered {
  touch $net
}
eco_info "[llength $covered] nets with wires over the new cells: [join [lmap net $covered { $net getName }] {, }]"

# SCAN CHAINS OF THE BASE
set chains [dict create]
set file [open $::env(ECO_BASE_CHAINS)]
while {[gets $file line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} continue
  set words [regexp -all -inline {\S+} $line]
  if {[llength $words] != 4} {
    eco_error 911 "unparsed line in $::env(ECO_BASE_CHAINS): $line"
  }
  lassign $words chain position name inverting
  dict lappend chains $chain [list [find_inst $name] $inverting]
}
close $file

# CLOCK LEAVES
# A new flop takes the clock from the nearest leaf buffer of the reference register's clock that
# has no clock gate above it, since the counters must see every edge. The leaf must also clock a
# chain flop that has a link ahead of it, for the splice below. Leaves that clock only clock gates
# are common since the gates moved to the leaves (trial 18).
proc clock_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports] == 1} {
      return [[lindex $ports 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]] || ![is_buffer $inst]} break
    set net [pin_net $inst A]
  }
  return ""
}

set clock_name [clock_port [pin_net $reference_register CLK]]
if {$clock_name eq ""} {
  eco_error 910 "the clock of [$reference_register getName] does not reach a port ungated"
}
set chain_leaves [dict create]
dict for {chain members} $chains {
  foreach member [lrange $members 1 end] {
    dict set chain_leaves [[pin_net [lindex $member 0] CLK] getName] 1
  }
}
set leaves {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf_* [$inst getName]] && [dict exists $chain_leaves [[pin_net $inst Y] getName]] &&
      [clock_port [pin_net $inst A]] eq $clock_name} {
    lappend leaves $inst
  }
}
eco_info "[llength $leaves] ungated leaf buffers of $clock_name with chain flops"

foreach flop $new_flops {
  set best ""
  foreach leaf $leaves {
    if {$best eq "" || [distance $leaf $flop] < [distance $best $flop]} { set best $leaf }
  }
  [$flop findITerm CLK] connect [pin_net $best Y]
  touch [pin_net $best Y]
  eco_info [format "%s on %s, %.1f um away" [$flop getName] [[pin_net $best Y] getName] \
    [expr {[distance $best $flop] / double($dbu)}]]
}

# SCAN CHAINS
# Each new flop goes into the nearest link of a chain whose next flop hangs on the same clock
# leaf, so that the new hop adds no skew. It takes over that flop's scan input and scan enable,
# and drives its scan input from its own QN.
foreach flop $new_flops {
  set leaf_net [pin_net $flop CLK]
  set best ""
  dict for {chain members} $chains {
    for {set position 1} {$position < [llength $members]} {incr position} {
      set next [lindex $members $position 0]
      if {[pin_net $next CLK] ne $leaf_net} continue
      set cost [distance $next $flop]
      if {$best eq "" || $cost < [lindex $best 2]} { set best [list $chain $position $cost] }
    }
  }
  if {$best eq ""} {
    eco_error 912 "no chain passes leaf [$leaf_net getName] of [$flop getName]"
  }
  lassign $best chain position
  set next [lindex [dict get $chains $chain] $position 0]
  [$flop findITerm SE] connect [pin_net $next SE]
  touch [pin_net $next SE]
  set link [pin_net $next SI]
  move_pin $next SI [pin_net $flop QN]
  [$flop findITerm SI] connect $link
  dict set chains $chain [linsert [dict get $chains $chain] $position [list $flop 1]]
  eco_info "[$flop getName] spliced into chain $chain at position $position, ahead of [$next getName]"
}

set file [open $::env(RESULTS_DIR)/scan_chains_cts.txt w]
puts $file "# scan chains written by flow/scripts/eco.tcl from $::env(ECO_BASE_CHAINS)"
puts $file "# chain position instance inverting"
dict for {chain members} $chains {
  set position 0
  foreach member $members {
    lassign $member inst inverting
    puts $file "$chain $position [$inst getName] $inverting"
    incr position
  }
}
close $file

if {$netlist_run} {
  write_db $::env(ECO_NETLIST_ODB)
  eco_info "edited netlist written to $::env(ECO_NETLIST_ODB), unrouted"
  exit
}

# ROUTING
# The wires of every touched net are destroyed, so that both routers take the net afresh.
global_connect
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
eco_info "[dict size $touched] nets routed globally"
write_db $::env(RESULTS_DIR)/5_1_grt.odb

# TIMING AT GLOBAL ROUTE
estimate_parasitics -global_routing
proc sta_pins {cells pin} {
  return [lmap cell $cells { get_pins [[$cell findITerm $pin] getName] }]
}
report_checks -path_delay min_max -to [sta_pins $new_flops D] -digits 1
report_checks -path_delay min_max -from [sta_pins $new_flops CLK] -digits 1
foreach gate $held_gates {
  report_checks -path_delay max -through [get_pins [[[$block findInst $gate] findITerm Y] getName]] -digits 1
}
report_checks -path_delay min_max -to [sta_pins [list $ready_register] D] -digits 1

# FILL
# Fill goes in before the detailed route. It has no signal pins, so the router does not see it.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# RELEASED NETS
# Nets that ran into the new wiring in an earlier pass of the window route, and could not be
# rerouted there, are ripped up here and routed with the touched ones.
set release_file $::env(RESULTS_DIR)/eco_release.txt
if {[file exists $release_file]} {
  set file [open $release_file]
  set names [split [string trim [read $file]] "\n"]
  close $file
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
      eco_error 907 "released net $name is not a signal net of the base"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    touch $net
  }
  eco_info "[llength $names] nets released from the window route's earlier passes"
}
write_db $::env(RESULTS_DIR)/5_1_grt.odb

# WINDOW
# A detailed route of the whole block reroutes every net: on trial 8 it grew past 25 GB within ten
# minutes and was stopped. The touched nets are routed instead by eco_route.tcl in a copy of the
# block cut down to the reach of their guides and pins, ECO_WINDOW_MARGIN_UM around them.
set margin [expr {round($::env(ECO_WINDOW_MARGIN_UM) * $dbu)}]
lassign [window_cut [dict values $touched] $margin] removed held held_shapes
write_db $::env(RESULTS_DIR)/eco_window.odb
eco_info "reach of [reach_size] boxes: $removed cells removed, $held nets held with $held_shapes shapes, written to $::env(RESULTS_DIR)/eco_window.odb"
