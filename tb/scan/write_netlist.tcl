read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# Taps, fillers and decaps have no signal pin and no logic, so they are left out.
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] in $physical} continue
  set signals [lmap mterm [$master getMTerms] { expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : $mterm} }]
  if {[llength $signals] == 0} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells $physical $::env(SCAN_NETLIST)
puts "scan netlist: [$block getName] from $::env(CHECK_ODB), without [llength $physical] physical cells ([join $physical {, }])"
