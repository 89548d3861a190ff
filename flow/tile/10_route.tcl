source flow/common/platform.tcl
source $::env(TILE_SETTINGS)

set result_dir $::env(RESULT_DIR)
open_stage $result_dir/9_global_route.odb ss
if {![grt::have_routes]} {
  puts "ERROR: $result_dir/9_global_route.odb holds no global routes"
  exit 1
}

# FILL
# A gap takes fill of its neighbours' implant, so each LVT filler comes with its SLVT twin.
filler_placement [concat $fill_cells [lmap cell $fill_cells {regsub {_L$} $cell _SL}]]
check_placement -verbose
global_connect

# DETAILED ROUTE
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set drc_file $result_dir/reports/10_route_drc.rpt
# A marker report after each pass shows where a slow run stands while it goes on.
detailed_route -output_drc $drc_file -drc_report_iter_step 1 -verbose 1

# ANTENNAS
# The kit's technology LEF has no antenna rules, so there is nothing to repair. The
# check still runs, so that a kit that gains rules shows them here.
check_antennas -report_file $result_dir/reports/10_antennas.rpt
if {![design_is_routed]} {
  puts "ERROR: the design has unrouted nets"
  exit 1
}

# REPORT
set violations 0
if {[file exists $drc_file]} {
  set violations [regexp -all -line {^\s*violation type:} [exec cat $drc_file]]
}
set report [open $result_dir/reports/10_route.rpt w]
puts $report "router violations $violations"
close $report
report_design_area >> $result_dir/reports/10_route.rpt
save_stage $result_dir/10_route.odb
