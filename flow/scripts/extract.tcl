# ==============================================================================
# extract.tcl
# Parasitics of a routed database in a session of its own
# ==============================================================================

set platform_dir $::env(PLATFORM_DIR)

# Extraction rewrites the wires it reads, so the database is never written
# from this session.
read_db $::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
