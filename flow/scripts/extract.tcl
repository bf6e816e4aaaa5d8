# Parasitics of a routed database, in a session of its own

source flow/scripts/settings.tcl

read_db $::env(EXTRACT_DB)
read_libraries
set_parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
