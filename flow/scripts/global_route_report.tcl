source [file join [file dirname [info script]] stage_summary.tcl]
stage_summary global_route "after the stage's repair"
