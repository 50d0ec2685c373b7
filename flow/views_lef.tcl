read_db $::env(RUN_DIR)/6_final.odb

# ABSTRACT
# Every layer that holds a shape of the block is obstructed over the whole outline, so the top
# routes nothing across it.
write_abstract_lef -bloat_occupied_layers $::env(RUN_DIR)/views/cfe.lef
