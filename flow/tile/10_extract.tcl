source flow/common/platform.tcl
source $::env(TILE_SETTINGS)

set result_dir $::env(RESULT_DIR)
open_stage $result_dir/$::env(EXTRACT_DB) ss

# EXTRACTION
# The database is not saved, since extraction drops the router's patches.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $result_dir/$::env(EXTRACT_SPEF).partial
file rename -force $result_dir/$::env(EXTRACT_SPEF).partial $result_dir/$::env(EXTRACT_SPEF)
