source flow/top/load.tcl
source flow/top/backend.tcl
open_top_stage $result_dir/6_place.odb
free_scan_enable

set block [ord::get_db_block]
set tree_buffer BUFx12f_ASAP7_75t_L
set leaf_buffer BUFx8_ASAP7_75t_L

proc add_clock_buffer {name master input x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $output
}

# Puts a buffer in front of the clock input of INST, at the same place.
proc add_clock_pad {inst master name} {
  set input [$inst findITerm A]
  set net [$input getNet]
  $input disconnect
  $input connect [add_clock_buffer $name $master $net {*}[$inst getLocation]]
  [ord::get_db_block] findInst $name
}

proc mean_arrival {pins corner} {
  lindex [dict get [arrival_spread $pins] $corner] 1
}

proc channel_below {row} {
  if {$row == 0} {
    return [expr {[[tile_box 0 0] yMin] / 2}]
  }
  expr {([[tile_box 0 [expr {$row - 1}]] yMax] + [[tile_box 0 $row] yMin]) / 2}
}

proc clock_pin_x {column row} {
  set box [[[[ord::get_db_block] findInst u_tile_x${column}_y${row}] findITerm core_clk] getBBox]
  expr {([$box xMin] + [$box xMax]) / 2}
}

# CLOCK TRUNK
# core_clk enters on the south edge, runs east along the south strip to the
# channel between tile columns 1 and 2 and up that channel to the hub at the
# crossing of tiles (1,1), (2,1), (1,2) and (2,2), with a buffer every 65 um.
set hub_x [expr {([[tile_box 1 1] xMax] + [[tile_box 2 1] xMin]) / 2}]
set hub_y [channel_below 2]

set port_net [[$block findBTerm core_clk] getNet]
set sinks [lmap iterm [$port_net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
set net $port_net
set trunk_stops 3
for {set i 0} {$i < $trunk_stops} {incr i} {
  set y [expr {[channel_below 0] + $i * ($hub_y - [channel_below 0]) / $trunk_stops}]
  set net [add_clock_buffer clock_trunk_$i $tree_buffer $net $hub_x $y]
}
set hub_net $net

# TILE CLOCK TREE
# The 16 tile clock pins get a tree of their own from the hub, built here rather
# than by the tree builder, whose single level left 220 ps between the nearest
# and the farthest tile. Each pin has a leaf buffer in the channel below it, and
# a buffer midway between the two leaves of each half row drives them. A row
# buffer on the hub's channel drives the halves of its row. The spine from the
# hub to the five row buffers has three buffers on every path, so the rows
# differ only in wire, which the row tuning below takes out.
set tile_root [add_clock_buffer clock_tiles $tree_buffer $hub_net $hub_x $hub_y]

set spine_far [add_clock_buffer clock_spine_0_4 $tree_buffer $tile_root $hub_x $hub_y]
set spine_near [add_clock_buffer clock_spine_1_3 $tree_buffer $tile_root $hub_x $hub_y]
set spine_hub [add_clock_buffer clock_spine_2 $tree_buffer $tile_root $hub_x $hub_y]
set row_input(0) [add_clock_buffer clock_spine_0 $tree_buffer \
  [add_clock_buffer clock_spine_south $tree_buffer $spine_far $hub_x [channel_below 1]] $hub_x [channel_below 0]]
set row_input(4) [add_clock_buffer clock_spine_4 $tree_buffer \
  [add_clock_buffer clock_spine_north $tree_buffer $spine_far $hub_x [channel_below 3]] $hub_x [channel_below 4]]
set row_input(1) [add_clock_buffer clock_spine_1 $tree_buffer $spine_near $hub_x [channel_below 1]]
set row_input(3) [add_clock_buffer clock_spine_3 $tree_buffer $spine_near $hub_x [channel_below 3]]
set row_input(2) [add_clock_buffer clock_spine_2_pad $tree_buffer $spine_hub $hub_x $hub_y]

foreach row {0 1 2 3 4} {
  set y [channel_below $row]
  set row_net [add_clock_buffer clock_row_$row $tree_buffer $row_input($row) $hub_x $y]
  set halves {west {0 1}}
  if {$row < 3} {
    lappend halves east {2 3}
  }
  foreach {half columns} $halves {
    set xs [lmap column $columns { clock_pin_x $column $row }]
    set half_net [add_clock_buffer clock_row_${row}_$half $tree_buffer $row_net [expr {([lindex $xs 0] + [lindex $xs 1]) / 2}] $y]
    foreach column $columns x $xs {
      set leaf_net [add_clock_buffer clock_tile_x${column}_y$row $leaf_buffer $half_net $x $y]
      set pin [[$block findInst u_tile_x${column}_y$row] findITerm core_clk]
      $pin disconnect
      $pin connect $leaf_net
    }
  }
}

# TOP REGISTER ROOT
# The top's own registers, clock gates and lockup latches hang on a second root
# at the hub, which is delayed once the trees are built.
set top_root [add_clock_buffer clock_top $tree_buffer $hub_net $hub_x $hub_y]
foreach iterm $sinks {
  if {[[[$iterm getInst] getMaster] getName] ne "cgra_tile"} {
    $iterm disconnect
    $iterm connect $top_root
  }
}

# Clock gates start nets of their own. With a net list given, the tree builder
# builds only the nets named, so every gated net is listed.
proc gated_nets {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match ICG* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm GCLK] getNet]
    lappend found $output {*}[gated_nets $output]
  }
  return $found
}
set cfg_net [[$block findBTerm cfg_clk] getNet]
set tree_nets [list $top_root {*}[gated_nets $top_root] $cfg_net {*}[gated_nets $cfg_net]]

# REGISTER TREES
# The platform takes clock wires at 51 ohm/um. The trees are routed on M4 and
# above and mostly on M5, at 19 ohm/um, so the buffers are spaced for that layer.
set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5

# The tree builder takes any inverter for its dummy loads, so SLVT is barred while
# it runs. Its latency balancing follows paths from the named net, which here
# starts below the clock source and finds none, so it is left off.
set slvt_cells [get_lib_cells */*_ASAP7_75t_SL]
set_dont_use $slvt_cells
clock_tree_synthesis -clk_nets [join [lmap net $tree_nets { $net getName }]] \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -root_buf $tree_buffer \
  -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 40 -no_insertion_delay \
  -repair_clock_nets
unset_dont_use $slvt_cells
apply_dont_use
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement

# ROW TUNING
# The rows nearer the hub are delayed to the latest row at SS by buffers in
# front of their row buffer, and the last of them is sized to trim the rest.
set pad_sizes {BUFx12f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L}
proc row_pins {row} {
  lmap column {0 1 2 3} {
    set inst [[ord::get_db_block] findInst u_tile_x${column}_y$row]
    if {$inst eq "NULL"} continue
    sta::find_pin [$inst getName]/core_clk
  }
}

proc pad_to {inst pins target name} {
  set pads {}
  set arrival [mean_arrival $pins ss]
  set step 20.0                       ;# about one BUFx12f pad at SS, refined once one is in
  while {$target - $arrival > $step / 2} {
    lappend pads [add_clock_pad $inst BUFx12f_ASAP7_75t_L ${name}_[llength $pads]]
    estimate_parasitics -placement
    set previous $arrival
    set arrival [mean_arrival $pins ss]
    set step [expr {$arrival - $previous}]
    if {$step <= 0} {
      error "$name: a pad buffer did not delay [$inst getName]"
    }
  }
  if {[llength $pads]} {
    set last [lindex $pads end]
    set best {}
    foreach size $::pad_sizes {
      $last swapMaster [[ord::get_db] findMaster $size]
      estimate_parasitics -placement
      set miss [expr {abs($target - [mean_arrival $pins ss])}]
      if {$best eq "" || $miss < [lindex $best 1]} {
        set best [list $size $miss]
      }
    }
    $last swapMaster [[ord::get_db] findMaster [lindex $best 0]]
    estimate_parasitics -placement
  }
  return [llength $pads]
}

set target 0
foreach row {0 1 2 3 4} {
  set target [expr {max($target, [mean_arrival [row_pins $row] ss])}]
}
set file [open $report_dir/7_cts_rows.rpt w]
foreach row {0 1 2 3 4} {
  set before [mean_arrival [row_pins $row] ss]
  set count [pad_to [$block findInst clock_row_$row] [row_pins $row] $target clock_row_${row}_pad]
  puts $file [format "row %d: %5.1f ps before, %d pad buffers, %5.1f ps after at SS" $row $before $count \
    [mean_arrival [row_pins $row] ss]]
}
close $file

# TOP REGISTER OFFSET
# The top's registers are delayed to the mean tile pin arrival plus the tile's own
# insertion delay at SS, so that a path between the top and a tile sees the same
# skew as a hop between two tiles.
set tile_insertion [tile_insertion $::env(TILE_LIB_SS)]
set tile_arrival [mean_arrival [tile_clock_pins] ss]
set top_target [expr {$tile_arrival + $tile_insertion}]
set top_before [mean_arrival [top_clock_pins] ss]
set count [pad_to [$block findInst clock_top] [top_clock_pins] $top_target clock_top_pad]
detailed_placement
estimate_parasitics -placement
set file [open $report_dir/7_cts_rows.rpt a]
puts $file [format "tile insertion %.1f ps, tile pins %.1f ps, top registers %.1f ps before and %.1f ps after %d pad buffers at SS" \
  $tile_insertion $tile_arrival $top_before [mean_arrival [top_clock_pins] ss] $count]
close $file
file delete $report_dir/7_cts_balance.rpt
report_clock_balance $report_dir/7_cts_balance.rpt
global_connect

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_flow_sdc
estimate_parasitics -placement
report_timing_summary "before repair"

# TIMING REPAIR
# Setup at SS and hold at both corners. The tiles' views come from a tile that is
# timed alone, so hold keeps a small margin for what flat timing adds.
repair_timing -setup_margin 0 -hold_margin 5 -repair_tns 100
detailed_placement
check_placement -verbose
global_connect

# REPORT
estimate_parasitics -placement
report_timing_summary "after repair"
report_backend $report_dir/7_cts.rpt
report_cts -out_file $report_dir/7_cts_tree.rpt
save_stage $result_dir/7_cts.odb
