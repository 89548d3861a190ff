source flow/top/load.tcl
source flow/top/backend.tcl
set ::clock_tree_built 1
open_top_stage $result_dir/8_global_route.odb
free_scan_enable
set_wire_rc -clock -layer M5
if {![grt::have_routes]} {
  error "$result_dir/8_global_route.odb holds no global routes"
}

# ENTRY CHECK
# Detailed routing takes long, so it starts only from timing that is nearly met
# on the global routes: setup within 2% of the period at SS and hold at both corners
# within the hold uncertainty.
estimate_parasitics -global_routing
report_timing_summary "global routes"
set setup [sta::worst_slack -max -scene ss]
set hold [tcl::mathfunc::min {*}[lmap corner $corners { sta::worst_slack -min -scene $corner }]]
if {$setup < -0.02 * 1176 || $hold < -10} {
  error [format "timing is not near closure for detailed routing: setup WNS %.1f ps, hold WNS %.1f ps" $setup $hold]
}

# FILL
# A gap takes fill of its neighbours' implant, so each LVT filler comes with its
# SLVT twin.
set fill_cells {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L
  DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
filler_placement [concat $fill_cells [lmap cell $fill_cells { regsub {_L$} $cell _SL }]]
check_placement -verbose
global_connect

# DETAILED ROUTE
set_routing_layers -signal M2-M7 -clock M4-M7
set drc_file $report_dir/9_route_drc.rpt
detailed_route -output_drc $drc_file -verbose 1

# ANTENNAS
# The kit's technology LEF has no antenna rules, so nothing is repaired. The check
# still runs, so that rules added to the kit show here.
check_antennas -report_file $report_dir/9_antennas.rpt
if {![design_is_routed]} {
  error "the design has unrouted nets"
}

# REPORT
set violations 0
if {[file exists $drc_file]} {
  set violations [regexp -all -line {^\s*violation type:} [exec cat $drc_file]]
}
set report [open $report_dir/9_route.rpt w]
puts $report "router violations $violations"
close $report
save_stage $result_dir/9_route.odb
