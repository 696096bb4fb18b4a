read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set db [ord::get_db]

# STANDARD CELLS
# The population of the check: every standard cell but fill, decap and tap cells. Ties are counted
# but left at their own threshold voltage.
set logic {}
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set type [$master getType]
  if {[$master isBlock] || $type in {CORE_SPACER CORE_WELLTAP} || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  } elseif {$type eq "CORE"} {
    lappend logic $inst
  }
}

# SWAP TO SLVT
# Same cell at the other threshold voltage, so the footprint and the pins are kept.
set wanted [expr {int(ceil($::env(SLVT_PCT) / 100.0 * $cells))}]
foreach inst $logic {
  if {$slvt >= $wanted} break
  set twin [$db findMaster [regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] _ASAP7_75t_SL]]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} { incr slvt }
}
puts [format "slvt_swap: %d of %d cells SLVT" $slvt $cells]
if {$slvt < $wanted} {
  puts "slvt_swap: only $slvt cells could be swapped, $wanted wanted"
  exit 1
}
write_db $::env(BAD_ODB)
