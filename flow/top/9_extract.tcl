source flow/top/load.tcl
open_top_stage $result_dir/9_route.odb

# EXTRACTION
# The database is not saved, since extraction drops the router's patches.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $result_dir/9_route.spef.partial
file rename -force $result_dir/9_route.spef.partial $result_dir/9_route.spef
