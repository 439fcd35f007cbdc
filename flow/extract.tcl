# margao_etm extraction in a session of its own

source flow/settings.tcl
set_thread_count $threads
read_views
read_db $::env(EXTRACT_DB)

# Extract and write the parasitics
# Extraction reorders the routed wires and drops the router's patches, so it runs apart from any session that writes a database.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $::env(EXTRACT_SPEF)
puts "extract: wrote $::env(EXTRACT_SPEF) from $::env(EXTRACT_DB)"
