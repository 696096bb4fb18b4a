set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# M6 STRAPS OFF THE CHANNELS
# Global routing of trials 9 and 10 overflowed mostly on the horizontal layers inside the macro
# channels, where each 0.544 um M6 strap fills the M6 capacity of a whole routing cell. The channels
# hold no cells, so the M6 straps stop at their edges, with the vias under and over them, and the
# grid stays joined through M5 and M7 on either side.
set cut_layer [[ord::get_db_tech] findLayer M6]
proc via_layers {wire} {
  set via [$wire getTechVia]
  if {$via eq "NULL"} { set via [$wire getBlockVia] }
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

set cut 0
set removed_vias 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set area [$blockage getBBox]
  set x0 [$area xMin]
  set x1 [$area xMax]
  set y0 [$area yMin]
  set y1 [$area yMax]
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire xMax] <= $x0 || [$wire xMin] >= $x1 || [$wire yMax] <= $y0 || [$wire yMin] >= $y1} continue
        if {[$wire isVia]} {
          lassign [via_layers $wire] bottom top
          set x [expr {([$wire xMin] + [$wire xMax]) / 2}]
          if {"M6" in [list $bottom $top] && $x > $x0 && $x < $x1} {
            odb::dbSBox_destroy $wire
            incr removed_vias
          }
          continue
        }
        if {[$wire getTechLayer] ne $cut_layer} continue
        set shape [$wire getWireShapeType]
        set left [list [$wire xMin] [$wire yMin] $x0 [$wire yMax]]
        set right [list $x1 [$wire yMin] [$wire xMax] [$wire yMax]]
        odb::dbSBox_destroy $wire
        foreach piece [list $left $right] {
          lassign $piece px0 py0 px1 py1
          if {$px1 > $px0} { odb::dbSBox_create $swire $cut_layer $px0 $py0 $px1 $py1 $shape }
        }
        incr cut
      }
    }
  }
}
utl::info FLW 868 "channel_straps: $cut M6 straps cut at the channels, $removed_vias vias to M6 removed there"
