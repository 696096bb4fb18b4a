# READ REGISTER REGION
# The read register and its bank multiplexer take one 64-bit slice from each of the sixteen buffer
# macros. Left free, the placer drew them to the framer in the east column, and bank 0's read data
# then ran along the south edge over the abutted macros, where M6 is the only horizontal layer
# (runs/trial-13.rst). A fence at the centroid of the two banks' pin channels keeps them in the band.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# BANK PIN CHANNELS
# Every buffer macro faces its partner across a channel, so the pin edges give the channel centres.
set pin_x {}
set pin_y {}
set bank_rows {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {^u_buffer\.bank_g\[(\d)\]} $name -> bank]} continue
  set box [$inst getBBox]
  set orient [$inst getOrient]
  set pins_left [expr {$orient in {R0 MX}}]
  lappend pin_x [expr {$pins_left ? [$box xMin] : [$box xMax]}]
  lappend pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict lappend bank_rows $bank [$box yMin] [$box yMax]
}
if {[llength $pin_x] != 16} {
  utl::error FLW 871 "read path region: found [llength $pin_x] buffer macros, not 16"
}
set centre_x [expr {[tcl::mathop::+ {*}$pin_x] / 16}]
set south_top [tcl::mathfunc::max {*}[dict get $bank_rows 0]]
set north_bottom [tcl::mathfunc::min {*}[dict get $bank_rows 1]]
set centre_y [expr {($south_top + $north_bottom) / 2}]

# MULTIPLEXER CONE
# From each read register back through combinational cells to the macros' outputs. Wide select
# nets stop the walk, so the control logic stays free.
set max_depth 4
set max_fanout 16
set members {}
set frontier {}
foreach inst [$block getInsts] {
  if {[regexp {^beat_data\\?\[\d+\\?\]} [$inst getName]] && [[$inst getMaster] findMTerm CLK] ne "NULL"} {
    dict set members [$inst getName] $inst
    lappend frontier $inst
  }
}
set registers [dict size $members]
if {$registers != 512} {
  utl::error FLW 872 "read path region: found $registers read register bits, not 512"
}
for {set depth 0} {$depth < $max_depth} {incr depth} {
  set next {}
  foreach inst $frontier {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[[$iterm getMTerm] getName] in {SI SE CLK}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      if {[llength [$net getITerms]] > $max_fanout + 1} continue
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set source [$driver getInst]
        set master [$source getMaster]
        if {[$master isBlock] || [$master findMTerm CLK] ne "NULL"} continue
        if {[dict exists $members [$source getName]]} continue
        dict set members [$source getName] $source
        lappend next $source
      }
    }
  }
  set frontier $next
}

# FENCE
# Sized for the cells at half density, square, and centred on the channels.
set area 0
dict for {name inst} $members {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set side [expr {int(sqrt($area / $::env(READ_PATH_DENSITY)))}]
set x0 [expr {$centre_x - $side / 2}]
set y0 [expr {$centre_y - $side / 2}]
set region [odb::dbRegion_create $block read_path]
odb::dbBox_create $region $x0 $y0 [expr {$x0 + $side}] [expr {$y0 + $side}]
$region setRegionType EXCLUSIVE
set group [odb::dbGroup_create $region read_path]
dict for {name inst} $members {
  $group addInst $inst
}
utl::info FLW 873 [format "read path region: %d cells (%d registers), %.1f um square at (%.1f, %.1f)" \
  [dict size $members] $registers [expr {double($side) / $dbu}] \
  [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}]]
