source flow/common/platform.tcl
source $::env(TILE_SETTINGS)
source flow/tile/stage.tcl

set result_dir $::env(RESULT_DIR)
set corners {ss tt ff}
open_stage $result_dir/8_cts.odb $corners
set ::clock_tree_built 1
read_flow_sdc

# GLOBAL ROUTE
# Signals use M2 to M6 and the tree M4 to M6. M1 carries only the cells' own pins.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
foreach {layer adjustment} $routing_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
# The maze router stopped with GRT-0183 (heap underflow) on a gated clock leaf, a fault
# seen before on nets that carry the tree's non-default rule, so clock nets route on the
# default rule.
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

set congestion_file $result_dir/reports/9_congestion.rpt
global_route -congestion_report_file $congestion_file -verbose

# REPAIR
# Wire parasitics from the routes replace the placement estimate. After each repair the
# moved cells are legalized and their nets routed again. Rerouting moved hold by up to
# 30 ps in one trial, so timing is repaired a second time on the new routes.
proc route_again {} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::congestion_file
  estimate_parasitics -global_routing
}

estimate_parasitics -global_routing
foreach corner $corners {
  puts [format "after global route at %s: setup WNS %.1f ps, hold WNS %.1f ps" $corner \
    [sta::worst_slack -max -scene $corner] [sta::worst_slack -min -scene $corner]]
}
repair_design
route_again
foreach round {1 2} {
  repair_timing -setup_margin $setup_margin_ps -hold_margin $hold_margin_ps -repair_tns 100
  route_again
  foreach corner $corners {
    puts [format "after repair round %d at %s: setup WNS %.1f ps, hold WNS %.1f ps" $round $corner \
      [sta::worst_slack -max -scene $corner] [sta::worst_slack -min -scene $corner]]
  }
}
check_placement -verbose
global_connect

# REPORT
report_stage $result_dir/reports/9_global_route.rpt $corners
save_stage $result_dir/9_global_route.odb
