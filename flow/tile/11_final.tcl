source flow/common/platform.tcl
source $::env(TILE_SETTINGS)
source flow/tile/stage.tcl

set result_dir $::env(RESULT_DIR)
set corners {ss tt ff}
open_stage $result_dir/10_trim.odb $corners

# DATABASE
# The database and the DEF are written before extraction, which drops the router's patches.
global_connect
check_placement -verbose
save_stage $result_dir/11_final.odb
write_def $result_dir/11_final.def
write_verilog -remove_cells [concat $tap_cell $fill_cells [lmap cell $fill_cells {regsub {_L$} $cell _SL}] \
  [lmap cell $fill_cells {regsub {_L$} $cell _R}]] $result_dir/11_final.v

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $result_dir/11_final.spef

# TIMING
# The SDC is read as sign-off reads it, with no change for the flow. Its loads are set
# after the first parasitics, so the SPEF is read again at each corner once it is in.
foreach corner $corners {
  read_spef -corner $corner $result_dir/11_final.spef
}
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
foreach corner $corners {
  read_spef -corner $corner $result_dir/11_final.spef
}
report_stage $result_dir/reports/11_final.rpt $corners
