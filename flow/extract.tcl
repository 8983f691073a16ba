# Parasitics of the routed block for the ECO
# extract_parasitics drops the router's patches from the database, so it runs in a session of its
# own that writes only the SPEF.

read_db $::env(FTM_ODB_IN)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FTM_PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(FTM_SPEF)
