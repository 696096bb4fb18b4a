# PORT REGISTER CLOCKS
# Sign-off holds every register on a port path within 50 ps of the mean clock arrival of those
# registers. The tree builder balances all registers alike, and on trial 12 the transmit data
# registers behind the framer's clock gate copies came out 50 to 58 ps early at SS, because each
# copy drives its registers without a buffer level. Each such leaf net gets a buffer in front of
# its early port registers, in up to port_clock_passes passes. The caller gives the passes and
# the parasitics to take between them (port_clock_parasitics).
proc port_register_pins {clock} {
  set clock_ports {}
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
  set registers {}
  foreach pin [all_registers -edge_triggered -clock $clock -clock_pins] {
    dict set registers [get_full_name [$pin instance]] $pin
  }
  set found {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $clock_ports || [string match *_rst_n $name] || [string match scan_* $name]} continue
    if {[sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}} continue
    foreach inst [get_fanout -from $port -flat -endpoints_only -only_cells] {
      set inst_name [get_full_name $inst]
      if {[dict exists $registers $inst_name]} { dict set found $inst_name [dict get $registers $inst_name] }
    }
  }
  foreach port [all_outputs] {
    if {[string match scan_* [get_full_name $port]]} continue
    foreach inst [get_fanin -to $port -flat -startpoints_only -only_cells] {
      set inst_name [get_full_name $inst]
      if {[dict exists $registers $inst_name]} { dict set found $inst_name [dict get $registers $inst_name] }
    }
  }
  return [dict values $found]
}

proc late_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

set early_limit $::env(PORT_CLOCK_EARLY_PS)
set ::port_clock_buffers 0
set balance_cell $::env(PORT_CLOCK_BUFFER)
foreach clock [all_clocks] {
  set pins [port_register_pins $clock]
  if {[llength $pins] < 2} continue
  for {set pass 0} {$pass < $::port_clock_passes} {incr pass} {
    set total 0.0
    foreach pin $pins { set total [expr {$total + [late_arrival $pin]}] }
    set mean [expr {$total / [llength $pins]}]
    set early {}
    foreach pin $pins {
      if {[late_arrival $pin] < $mean - $early_limit} {
        dict lappend early [get_full_name [get_nets -of_objects $pin]] [get_full_name $pin]
      }
    }
    utl::info FLW 864 [format "port clocks: %s pass %d, %d port registers, mean %.1f ps at SS, %d early on %d leaf nets" \
      [get_name $clock] $pass [llength $pins] $mean [llength [concat {*}[dict values $early]]] [dict size $early]]
    if {![dict size $early]} break
    # The buffer is made in the database, at the centre of its registers, and legalized with the
    # repair buffers.
    dict for {net_name loads} $early {
      set block [ord::get_db_block]
      set net [$block findNet $net_name]
      set iterms [lmap load $loads {sta::sta_to_db_pin [get_pins $load]}]
      set x 0
      set y 0
      foreach iterm $iterms {
        lassign [$iterm getAvgXY] found load_x load_y
        incr x $load_x
        incr y $load_y
      }
      while {[$block findInst port_clkbuf_[incr ::port_clock_buffers]] ne "NULL"} {}
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $balance_cell] \
        port_clkbuf_$::port_clock_buffers]
      $buffer setLocation [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
      $buffer setPlacementStatus PLACED
      set leaf [odb::dbNet_create $block port_clk_$::port_clock_buffers]
      $leaf setSigType CLOCK
      foreach buffer_iterm [$buffer getITerms] {
        if {[$buffer_iterm isInputSignal]} { $buffer_iterm connect $net }
        if {[$buffer_iterm isOutputSignal]} { $buffer_iterm connect $leaf }
      }
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $leaf
      }
    }
    global_connect
    if {$pass + 1 < $::port_clock_passes} {
      port_clock_parasitics
    }
  }
}
