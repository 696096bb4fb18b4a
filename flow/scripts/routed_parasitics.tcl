# Extraction alone does not annotate the timer, and an estimate from the global routes ahead of it
# stops repair_design with EST-0104, so the extraction goes through a SPEF, read for each corner.
proc routed_parasitics {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}
