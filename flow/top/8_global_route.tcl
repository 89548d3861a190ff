source flow/top/load.tcl
source flow/top/backend.tcl
set ::clock_tree_built 1
open_top_stage $result_dir/7_cts.odb
free_scan_enable
set_wire_rc -clock -layer M5

# GLOBAL ROUTE
# Signals use M2 to M7 and the clock trees M4 to M7. M8 and M9 carry only the
# supply mesh, and the tiles block M1 to M6 over their area.
set_routing_layers -signal M2-M7 -clock M4-M7
foreach {layer adjustment} {M2 0.45 M3 0.30 M4 0.25 M5 0.25 M6 0.25 M7 0.25} {
  set_global_routing_layer_adjustment $layer $adjustment
}

# The maze router stopped on a clock net that carries the tree's non-default rule
# in the tile's flow (GRT-0183), so clock nets route on the default rule.
set rule_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr rule_nets
  }
}
puts "non-default rule taken off $rule_nets nets"

# Access points are chosen for every pin first, as the detailed router will choose
# them, so that the guides start where the router can reach the pins.
pin_access

set congestion_file $report_dir/8_congestion.rpt
global_route -congestion_report_file $congestion_file -verbose

# REPAIR
# Parasitics from the routes replace the placement estimate. After each repair the
# moved cells are legalized and their nets routed again, and timing is repaired a
# second time on the new routes.
proc route_again {} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::congestion_file
  estimate_parasitics -global_routing
}

estimate_parasitics -global_routing
report_timing_summary "after global route"

# The electrical repair keeps a margin, since extraction of the routed top read
# higher slews than the global routes had shown: 1.4 times on the distribution nets
# that cross a tile on M7 and up to 3.4 times on a 185 um wire, so 23 pins ended over
# the limit from a margin of 20%. The slew target is 192 ps, which leaves room for
# 1.7 times, and no wire runs longer than one tile pitch without a repeater. It runs
# again before each timing repair, whose moves and resizing had left slews above it.
# test_mode is freed for it, as in placement, since a net under case analysis is not
# repaired, and test_mode runs from the south edge to the core reset synchronizer.
set test_mode [get_ports test_mode]
foreach round {1 2} {
  unset_case_analysis $test_mode
  repair_design -slew_margin 40 -cap_margin 20 -max_wire_length 100
  set_case_analysis 0 $test_mode
  route_again
  repair_timing_with_tile_margin -setup_margin 0 -hold_margin 5 -repair_tns 100
  route_again
  report_timing_summary "after repair round $round"
}
check_placement -verbose
global_connect

# REPORT
report_backend $report_dir/8_global_route.rpt
save_stage $result_dir/8_global_route.odb
