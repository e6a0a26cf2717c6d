read_db $::env(RESULTS_DIR)/3_3_place_gp.odb

# the supply hook that the full flow runs after detailed placement
source $::env(POST_DETAIL_PLACE_TCL)

write_db $::env(RESULTS_DIR)/3_global_place.odb
