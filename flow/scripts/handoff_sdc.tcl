source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# Port budgets count from the registers' mean arrival in the routed tree.
set ::clock_tree_built 1
source $::env(PROJECT_SDC)
write_sdc -no_timestamp $::env(HANDOFF_SDC)
