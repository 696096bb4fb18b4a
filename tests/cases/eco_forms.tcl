read_db $::env(FORMS_BASE_ODB)
set block [ord::get_db_block]
set db [ord::get_db]

proc forms_error {message} {
  error "eco forms: $message"
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_sequential {inst} {
  return [expr {[$inst findITerm CLK] ne "NULL" || [[$inst getMaster] isBlock]}]
}

proc is_repeater {inst} {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

# The complement of a gate's master, of the same drive and threshold where the library has one.
proc complement_master {name} {
  if {![regexp {^([A-Z]+)([0-9]*)x([0-9a-z]+)_ASAP7_75t_([A-Z]+)$} $name -> kind inputs drive flavour]} {
    return ""
  }
  set pairs {AND NAND OR NOR AO AOI OA OAI}
  set index [lsearch -exact $pairs $kind]
  if {$index < 0} {
    return ""
  }
  set other [lindex $pairs [expr {$index ^ 1}]]
  foreach candidate [list ${other}${inputs}x${drive}_ASAP7_75t_$flavour] {
    if {[$::db findMaster $candidate] ne "NULL"} {
      return $candidate
    }
  }
  foreach lib [$::db getLibs] {
    foreach master [$lib getMasters] {
      if {[string match "${other}${inputs}x*_ASAP7_75t_$flavour" [$master getName]]} {
        return [$master getName]
      }
    }
  }
  return ""
}

# Logic gates that a net drives, through buffers and inverters.
proc logic_loads {net} {
  set gates {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_sequential $inst]} continue
      if {[is_repeater $inst]} {
        lappend queue [[$inst findITerm Y] getNet]
      } else {
        lappend gates $inst
      }
    }
  }
  return $gates
}

# The head of a net's buffer chain, and the copies of a net through buffers.
proc root_of {net} {
  while {[set driver [driver_of $net]] ne "NULL" && [regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

proc copies {net} {
  set found [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      lappend found {*}[copies [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}

set new_cells {}
proc place_at {cell location} {
  $cell setLocation {*}$location
  $cell setPlacementStatus PLACED
  lappend ::new_cells $cell
}

proc new_gate {master name connections location} {
  set cell [odb::dbInst_create $::block [$::db findMaster $master] $name]
  if {$cell eq "NULL"} {
    forms_error "cannot create $name of $master"
  }
  foreach {pin net} $connections {
    [$cell findITerm $pin] connect $net
  }
  place_at $cell $location
  return $cell
}

set ack_register [$block findInst {ack_hdr_valid$_SDFFE_PN0P_}]
if {$ack_register eq "NULL"} {
  forms_error "no ACK header register"
}
set not_ack [[$ack_register findITerm QN] getNet]

# OFFER THROUGH A GATE OF ITS OWN
# The free ACK offer, the AO21 with ~ack_valid on B, becomes an AND2 of its A pins into an OR2,
# so that the ECO leaves the AND2 without a load and has to remove it.
set offer ""
foreach gate [logic_loads $not_ack] {
  if {[string match AO21x* [[$gate getMaster] getName]] && [root_of [[$gate findITerm B] getNet]] eq $not_ack} {
    set offer $gate
  }
}
if {$offer eq ""} {
  forms_error "no AO21 takes ~ack_valid on B"
}
set offer_name [$offer getName]
set location [$offer getLocation]
set pins [dict create]
foreach pin {A1 A2 B Y} {
  dict set pins $pin [[$offer findITerm $pin] getNet]
}
odb::dbInst_destroy $offer
set term [odb::dbNet_create $block forms_${offer_name}_term]
new_gate AND2x2_ASAP7_75t_R forms_${offer_name}_and [list A [dict get $pins A1] B [dict get $pins A2] Y $term] $location
new_gate OR2x2_ASAP7_75t_R forms_${offer_name}_or [list A $term B [dict get $pins B] Y [dict get $pins Y]] $location
puts "eco forms: free ACK offer $offer_name as an AND2 into an OR2"

# A TWIN OF THE PAYLOAD REQUEST
# The payload request is pin B of the AO21 at u_buffer.any_grant that takes ~ack_valid. A gate of
# the complement type with the same inputs, and an inverter, now feed one of its other loads, so
# that the ECO must hold this twin as well.
set header ""
foreach iterm [[[driver_of [$block findNet u_buffer.any_grant]] getInst] getITerms] {
  if {![$iterm isInputSignal]} continue
  set gate [[driver_of [root_of [$iterm getNet]]] getInst]
  if {[string match AO21x* [[$gate getMaster] getName]] && [root_of [[$gate findITerm A2] getNet]] eq $not_ack} {
    set header $gate
  }
}
if {$header eq ""} {
  forms_error "no AO21 header term at u_buffer.any_grant"
}
set request [root_of [[$header findITerm B] getNet]]
set request_gate [[driver_of $request] getInst]
set twin_master [complement_master [[$request_gate getMaster] getName]]
if {$twin_master eq ""} {
  forms_error "no complement of [[$request_gate getMaster] getName]"
}
set connections {}
foreach iterm [$request_gate getITerms] {
  if {[$iterm isInputSignal]} {
    lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
  }
}
set twin_not [odb::dbNet_create $block forms_request_twin_n]
set twin [odb::dbNet_create $block forms_request_twin]
set location [$request_gate getLocation]
new_gate $twin_master forms_request_twin_gate [concat $connections [list Y $twin_not]] $location
new_gate INVx2_ASAP7_75t_R forms_request_twin_inv [list A $twin_not Y $twin] $location
set moved ""
foreach copy [copies $request] {
  foreach iterm [$copy getITerms] {
    set inst [$iterm getInst]
    if {$moved ne "" || ![$iterm isInputSignal] || $inst eq $header || [is_repeater $inst] || [is_sequential $inst]} continue
    $iterm disconnect
    $iterm connect $twin
    set moved "[$inst getName]/[[$iterm getMTerm] getName]"
  }
}
if {$moved eq ""} {
  forms_error "no other load of the payload request [$request getName]"
}
puts "eco forms: $moved takes the payload request from a $twin_master twin of [$request_gate getName]"

# GATES TO CHANGE
set gates [dict create]
foreach register {{ack_hdr_valid$_SDFFE_PN0P_} {atomic_hdr_valid$_SDFFE_PN0P_}} {
  set inst [$block findInst $register]
  if {$inst eq "NULL"} {
    forms_error "no register $register"
  }
  foreach gate [logic_loads [[$inst findITerm QN] getNet]] {
    dict set gates [$gate getName] $gate
  }
}
set any_grant [$block findNet u_buffer.any_grant]
if {$any_grant eq "NULL"} {
  forms_error "no net u_buffer.any_grant"
}
set any_gate [[driver_of $any_grant] getInst]
dict set gates [$any_gate getName] $any_gate
foreach iterm [$any_gate getITerms] {
  if {![$iterm isInputSignal]} continue
  set net [$iterm getNet]
  while {[set inst [[driver_of $net] getInst]] ne "NULL" && [is_repeater $inst]} {
    set net [[$inst findITerm A] getNet]
  }
  if {[is_sequential $inst]} continue
  dict set gates [$inst getName] $inst
  # the slot's twin takes the same inputs
  set inputs [lsort [lmap pin [$inst getITerms] { if {![$pin isInputSignal]} continue; [root_of [$pin getNet]] getName }]]
  foreach copy [copies [$block findNet [lindex $inputs 0]]] {
    foreach load [$copy getITerms] {
      set other [$load getInst]
      if {![$load isInputSignal] || $other eq $inst || [is_sequential $other] || [is_repeater $other]} continue
      set other_inputs [lsort [lmap pin [$other getITerms] { if {![$pin isInputSignal]} continue; [root_of [$pin getNet]] getName }]]
      if {$other_inputs eq $inputs} {
        dict set gates [$other getName] $other
      }
    }
  }
}

# EACH GATE BY ITS COMPLEMENT AND AN INVERTER
# An OR3 becomes a NOR3 and an inverter, an AO21 an AOI21 and an inverter, and so on, so every net
# keeps its function but no point of the ECO keeps its form.
set inverter [$db findMaster INVx2_ASAP7_75t_R]
set changed {}
dict for {name gate} $gates {
  set master [[$gate getMaster] getName]
  set other [complement_master $master]
  if {$other eq ""} {
    puts "eco forms: $name ($master) kept, no complement gate"
    continue
  }
  set out_iterm [lindex [lmap pin [$gate getITerms] { if {![$pin isOutputSignal]} continue; set pin }] 0]
  set out_net [$out_iterm getNet]
  set out_pin [[$out_iterm getMTerm] getName]
  set connections {}
  foreach iterm [$gate getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set location [$gate getLocation]
  odb::dbInst_destroy $gate
  set complement [odb::dbInst_create $block [$db findMaster $other] forms_$name]
  set middle [odb::dbNet_create $block forms_${name}_n]
  foreach {pin net} $connections {
    [$complement findITerm $pin] connect $net
  }
  [$complement findITerm $out_pin] connect $middle
  set buffer [odb::dbInst_create $block $inverter forms_${name}_inv]
  [$buffer findITerm A] connect $middle
  [$buffer findITerm Y] connect $out_net
  foreach cell [list $complement $buffer] {
    $cell setLocation {*}$location
    $cell setPlacementStatus PLACED
    lappend new_cells $cell
  }
  lappend changed "$name ($master to $other)"
}
if {[llength $changed] < 6} {
  forms_error "only [llength $changed] gates changed"
}
puts "eco forms: [llength $changed] gates changed: [join $changed {, }]"

# LEGALIZE THE NEW CELLS
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $new_cells} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement {40 20}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect
write_db $::env(FORMS_ODB)
