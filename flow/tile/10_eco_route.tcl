source flow/common/platform.tcl
source $::env(TILE_SETTINGS)

set result_dir $::env(RESULT_DIR)
open_stage $result_dir/10_eco_placed.odb ss

# FILL
filler_placement [concat $fill_cells [lmap cell $fill_cells {regsub {_L$} $cell _SL}]]
check_placement -verbose
global_connect

# DETAILED ROUTE
# Every net is routed again on its guides.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set drc_file $result_dir/reports/10_eco_drc.rpt
detailed_route -output_drc $drc_file -drc_report_iter_step 1 -verbose 1
if {![design_is_routed]} {
  puts "ERROR: the design has unrouted nets after the repair"
  exit 1
}

# REPORT
set violations 0
if {[file exists $drc_file]} {
  set violations [regexp -all -line {^\s*violation type:} [exec cat $drc_file]]
}
set report [open $result_dir/reports/10_eco_route.rpt w]
puts $report "router violations $violations"
close $report
report_design_area >> $result_dir/reports/10_eco_route.rpt
save_stage $result_dir/10_eco.odb
