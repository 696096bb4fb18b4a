read_db $::env(HANDOFF_ODB)

# Every layer the block uses is blocked whole. The routing fills M1 to M7 over the whole core, and a
# top wire between the M8 straps would couple to the block's M7 nets, which its own SPEF leaves out.
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
