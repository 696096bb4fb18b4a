# LIBRARIES OF ONE CORNER
# Only the corner's own Liberty is loaded, because with several corners in one session a fast model
# takes the slow corner's clock-to-output.
set lists {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES}
set corner $::env(HANDOFF_CORNER)
foreach file [concat $::env([dict get $lists $corner]) $::env(ADDITIONAL_LIBS)] {
  read_liberty $file
}

# LAYOUT AND CONSTRAINTS
read_db $::env(HANDOFF_ODB)
read_sdc $::env(HANDOFF_SDC)
read_spef $::env(HANDOFF_SPEF)

# MODEL
write_timing_model -library_name $::env(HANDOFF_LIBRARY) $::env(HANDOFF_LIB)
