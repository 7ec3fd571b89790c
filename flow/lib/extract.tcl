# Extraction in a session of its own
read_db $::env(DATABASE)
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(SPEF)
