read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# BUFFER BANK 0 LANE 0 FIVE MICRONS EAST
set macro [$block findInst {u_buffer.bank_g\[0\].lane_g\[0\].u_sram.u_ram}]
if {$macro eq "NULL"} {
  error "eco breach: no buffer SRAM u_buffer.bank_g\[0\].lane_g\[0\]"
}
lassign [$macro getLocation] x y
$macro setPlacementStatus PLACED
$macro setLocation [expr {$x + 5 * $dbu}] $y
$macro setPlacementStatus FIRM

# ONE CLOCK BUFFER A SITE WEST
set clock_buffer ""
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf_* [$inst getName]]} {
    set clock_buffer $inst
    break
  }
}
if {$clock_buffer eq ""} {
  error "eco breach: no clock leaf buffer"
}
lassign [$clock_buffer getLocation] x y
$clock_buffer setLocation [expr {$x - [[$clock_buffer getMaster] getWidth] / 2}] $y

# 151 NEW BUFFERS
# They are left unconnected beside the clock buffer, which is all that the count needs.
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
for {set i 0} {$i < 151} {incr i} {
  set inst [odb::dbInst_create $block $master eco_breach_$i]
  $inst setLocation [expr {$x + $i * [$master getWidth]}] $y
  $inst setPlacementStatus PLACED
}
puts "eco breach: moved [$macro getName] and [$clock_buffer getName], added 151 buffers"
write_db $::env(BAD_ODB)
