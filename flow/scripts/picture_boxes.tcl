read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(BOXES_FILE) w]

# OUTLINES IN UM
proc box_line {kind box dbu} {
  return [format "%s %.3f %.3f %.3f %.3f" $kind [expr {[$box xMin] / double($dbu)}] \
    [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

puts $out [box_line die [$block getDieArea] $dbu]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[$master getType] in {CORE_WELLTAP ENDCAP_PRE ENDCAP_POST ENDCAP CORE_SPACER}} {
    set kind tap
  } else {
    set kind cell
  }
  puts $out [box_line $kind [$inst getBBox] $dbu]
}
foreach blockage [$block getBlockages] {
  puts $out [box_line blockage [$blockage getBBox] $dbu]
}
close $out
