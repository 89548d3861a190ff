source flow/top/load.tcl
source flow/top/backend.tcl
set ::clock_tree_built 1
open_top_stage $result_dir/9_route.odb

# DATABASE AND VIEWS
# The database and the DEF are written before extraction, which drops the router's
# patches. The netlist leaves out taps and fill, which have no function.
global_connect
check_placement -verbose
save_stage $result_dir/10_final.odb
write_def $result_dir/10_final.def
set fill_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|DECAP|FILLER)} $master] && $master ni $fill_masters} {
    lappend fill_masters $master
  }
}
write_verilog -remove_cells $fill_masters $result_dir/10_final.v
write_abstract_lef -bloat_occupied_layers $result_dir/cgra_top.lef

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $result_dir/10_final.spef

# TIMING
# The functional SDC is read as sign-off reads it. Its loads are set after the
# first parasitics, so the SPEF is read again at each corner once it is in.
foreach corner $corners {
  read_spef -corner $corner $result_dir/10_final.spef
}
read_sdc constraints/cgra_top.func.sdc
foreach corner $corners {
  read_spef -corner $corner $result_dir/10_final.spef
}
write_sdc -no_timestamp $result_dir/10_final.sdc
report_timing_summary "extracted"
report_backend $report_dir/10_final.rpt
