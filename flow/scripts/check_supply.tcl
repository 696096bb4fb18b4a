# CHANNEL STRAPS
source [file join [file dirname [info script]] channel_straps.tcl]

# SUPPLY CONNECTIVITY
# Macros, taps and the grid must be joined now. Cells that are not placed yet are left to the check
# of the placed database, which is why -floorplanning is given here.
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
