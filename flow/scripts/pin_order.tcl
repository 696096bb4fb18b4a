# READ THE ORDER FILE
# "edge SIDE LAYER LAYER" starts an edge, whose pins alternate between the two layers. West and
# east pins are listed from south to north, north pins from west to east. The pins that follow
# "spread" share the whole edge evenly. On the north edge, "west" and "east" spread them over the
# stretch beyond the macro row at that end, and "middle PITCH" places them PITCH um apart about the
# middle. "over" spreads them above the north macros' bodies, off the channels, on the side of the
# middle group where it is listed. A pin is a port, a bus range "name[first:last]" in listed order, or "lanes DATA KEEP
# FIRST LAST", which lists each byte lane of DATA from bit 0 up, followed by its KEEP bit.
proc read_pin_order {path} {
  set edges {}
  set file [open $path]
  while {[gets $file line] >= 0} {
    set words [regsub {#.*} $line ""]
    if {[llength $words] == 0} continue
    switch -- [lindex $words 0] {
      edge {
        set side [lindex $words 1]
        dict set edges $side layers [lrange $words 2 3]
        dict set edges $side groups {}
      }
      spread - west - middle - over - east {
        dict with edges $side { lappend groups [list [lindex $words 0] [lindex $words 1] {}] }
      }
      lanes {
        lassign $words - data keep first last
        set names {}
        for {set lane $first} {$lane <= $last} {incr lane} {
          for {set bit 0} {$bit < 8} {incr bit} { lappend names "$data\[[expr {8 * $lane + $bit}]\]" }
          lappend names "$keep\[$lane\]"
        }
        dict with edges $side { lset groups end 2 [concat [lindex $groups end 2] $names] }
      }
      default {
        set names {}
        if {[regexp {^(\w+)\[(\d+):(\d+)\]$} [lindex $words 0] -> bus first last]} {
          set step [expr {$last >= $first ? 1 : -1}]
          for {set bit $first} {$bit != $last + $step} {incr bit $step} { lappend names "$bus\[$bit\]" }
        } else {
          set names [list [lindex $words 0]]
        }
        dict with edges $side { lset groups end 2 [concat [lindex $groups end 2] $names] }
      }
    }
  }
  close $file
  return $edges
}
