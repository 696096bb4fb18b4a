proc stage_summary {stage label} {
  set corners {}
  foreach corner $::env(CORNERS) {
    lappend corners [format "%s setup %.1f hold %.1f" $corner \
      [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
  }
  utl::info FLW 870 [format "%s: %s, %d instances, %s; setup TNS %.1f ps; %d slew and %d capacitance misses" \
    $stage $label [llength [[ord::get_db_block] getInsts]] [join $corners ", "] \
    [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
