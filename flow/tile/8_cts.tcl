source flow/common/platform.tcl
source $::env(TILE_SETTINGS)
source flow/tile/stage.tcl

set result_dir $::env(RESULT_DIR)
set corners {ss tt ff}
open_stage $result_dir/7_stitch.odb $corners
read_flow_sdc

# CLOCK TREE
# The platform takes clock wires at 51 ohm/um. The tree is routed on M4 and above and
# mostly on M5, at 19 ohm/um, so its buffers are spaced for that layer.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set_wire_rc -clock -layer $clock_wire_layer

# The tree builder takes any inverter for its dummy loads, so SLVT is barred while it
# runs and freed again for timing repair.
set slvt_cells [get_lib_cells */*_ASAP7_75t_SL]
set_dont_use $slvt_cells
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -sink_clustering_enable \
  -sink_clustering_size 16 -sink_clustering_max_diameter 20 -repair_clock_nets
unset_dont_use $slvt_cells
apply_dont_use
set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement
global_connect

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_flow_sdc

# TIMING REPAIR
# Setup at SS and hold at every corner, with the hold margin that flat timing at the top needs.
estimate_parasitics -placement
foreach corner $corners {
  puts [format "before repair at %s: setup WNS %.1f ps, hold WNS %.1f ps" $corner \
    [sta::worst_slack -max -scene $corner] [sta::worst_slack -min -scene $corner]]
}
repair_timing -setup_margin $setup_margin_ps -hold_margin $hold_margin_ps -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# REPORT
estimate_parasitics -placement
report_stage $result_dir/reports/8_cts.rpt $corners
report_cts -out_file $result_dir/reports/8_cts_tree.rpt
save_stage $result_dir/8_cts.odb
