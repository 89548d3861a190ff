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
# The top's own registers and clock gates hang on a second root at the hub, which
# is delayed once the trees are built.
set top_root [add_clock_buffer clock_top $tree_buffer $hub_net $hub_x $hub_y]

# UNIT BRANCHES
# Each unit of the top gets a branch of its own from that root, so that its
# registers can be delayed as one. The stream adapters hold nearly every register
# on a port path, and those must stay within 5% of the period of the mean arrival.
# Within a branch the clock gates and the ungated registers are on separate nets,
# because a gate and the tree behind it put an adapter's registers 70 to 95 ps after
# its ungated ones at SS. Branch buffers start at the hub, and the tree builder takes each net
# from there to its sinks. The units are listed with the shared procedures.
set unit_sinks {}
foreach iterm $sinks {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {$master eq "cgra_tile"} continue
  set kind [expr {[string match ICG* $master] ? "gates" : "flops"}]
  dict lappend unit_sinks "[unit_of [$inst getName]] $kind" $iterm
}

set branch_nets {}
dict for {unit prefixes} $units {
  set unit_net [add_clock_buffer clock_$unit $tree_buffer $top_root $hub_x $hub_y]
  foreach kind {gates flops} {
    if {![dict exists $unit_sinks "$unit $kind"]} continue
    set net [add_clock_buffer clock_${unit}_$kind $tree_buffer $unit_net $hub_x $hub_y]
    foreach iterm [dict get $unit_sinks "$unit $kind"] {
      $iterm disconnect
      $iterm connect $net
    }
    dict set branch_nets $unit $kind $net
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
set tree_nets [list $cfg_net {*}[gated_nets $cfg_net]]
dict for {unit nets} $branch_nets {
  dict for {kind net} $nets {
    lappend tree_nets $net {*}[gated_nets $net]
  }
}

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

# WIDE LEAVES
# The tree builder stops splitting a region once it holds at most 15 sinks, so a
# leaf along a channel strip spanned 92 um and gave 114 ps of clock slew at SS. The
# sinks of every leaf whose registers see more than 40 ps at SS are cut along the
# leaf's longer side into groups of at most 40 um, and each group gets a leaf buffer
# of its own on the old leaf net.
proc split_wide_leaves {limit} {
  set nets {}
  foreach pin [top_clock_pins] {
    if {[get_property $pin slew_max] > $limit} {
      set net [[sta::sta_to_db_pin $pin] getNet]
      dict set nets [$net getName] $net
    }
  }
  set span [ord::microns_to_dbu 40]
  set count 0
  dict for {name net} $nets {
    set sinks {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [string match clkload* [$inst getName]]} continue
      set box [$inst getBBox]
      lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set xs [lmap sink $sinks { lindex $sink 1 }]
    set ys [lmap sink $sinks { lindex $sink 2 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set groups {}
    set group {}
    foreach sink [lsort -integer -index $axis $sinks] {
      if {[llength $group] && [lindex $sink $axis] - [lindex $group 0 $axis] > $span} {
        lappend groups $group
        set group {}
      }
      lappend group $sink
    }
    lappend groups $group
    foreach group $groups {
      set x [expr {[tcl::mathop::+ {*}[lmap sink $group { lindex $sink 1 }]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap sink $group { lindex $sink 2 }]] / [llength $group]}]
      set leaf [add_clock_buffer clock_leaf_$count $::leaf_buffer $net $x $y]
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $leaf
      }
      incr count
    }
  }
  return $count
}

set file [open $report_dir/7_cts_rows.rpt w]
puts $file "split leaves: [split_wide_leaves 40.0] leaf buffers"
close $file
estimate_parasitics -placement

# ROW TUNING
# The rows nearer the hub are delayed to the latest row at SS by buffers in
# front of their row buffer.
set pad_sizes {BUFx12f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L}
proc row_pins {row} {
  lmap column {0 1 2 3} {
    set inst [[ord::get_db_block] findInst u_tile_x${column}_y$row]
    if {$inst eq "NULL"} continue
    sta::find_pin [$inst getName]/core_clk
  }
}

# Delays the clock input of each job's instance by buffers in front of it, until the
# mean arrival of the job's pins at SS is within half a pad of its target, and sizes
# the last pad to trim the rest. A job is {instance pins target name}. The jobs are
# padded side by side, so that each step costs one timing update. Returns the number
# of pads of each job.
proc pad_together {jobs} {
  set step 20.0                       ;# about one BUFx12f pad at SS, refined once pads are in
  set pads {}
  foreach job $jobs {
    dict set pads [lindex $job 3] {}
  }
  set arrivals [lmap job $jobs { mean_arrival [lindex $job 1] ss }]
  for {set round 0} {$round < 5} {incr round} {
    set counts {}
    foreach job $jobs arrival $arrivals {
      lassign $job inst pins target name
      set count [expr {max(0, int(round(($target - $arrival) / $step)))}]
      for {set i 0} {$i < $count} {incr i} {
        dict lappend pads $name [add_clock_pad $inst BUFx12f_ASAP7_75t_L ${name}_[llength [dict get $pads $name]]]
      }
      lappend counts $count
    }
    if {![tcl::mathop::+ {*}$counts]} break
    estimate_parasitics -placement
    set previous $arrivals
    set arrivals [lmap job $jobs { mean_arrival [lindex $job 1] ss }]
    set steps {}
    foreach job $jobs count $counts before $previous after $arrivals {
      if {!$count} continue
      set delay [expr {($after - $before) / $count}]
      if {$delay <= 0} {
        error "[lindex $job 3]: pad buffers did not delay [[lindex $job 0] getName]"
      }
      lappend steps $delay
    }
    set step [expr {[tcl::mathop::+ {*}$steps] / [llength $steps]}]
  }

  set padded {}
  foreach job $jobs {
    if {[llength [dict get $pads [lindex $job 3]]]} {
      lappend padded $job
    }
  }
  if {[llength $padded]} {
    set best {}
    foreach size $::pad_sizes {
      foreach job $padded {
        [lindex [dict get $pads [lindex $job 3]] end] swapMaster [[ord::get_db] findMaster $size]
      }
      estimate_parasitics -placement
      foreach job $padded {
        lassign $job inst pins target name
        set miss [expr {abs($target - [mean_arrival $pins ss])}]
        if {![dict exists $best $name] || $miss < [lindex [dict get $best $name] 1]} {
          dict set best $name [list $size $miss]
        }
      }
    }
    foreach job $padded {
      set name [lindex $job 3]
      [lindex [dict get $pads $name] end] swapMaster [[ord::get_db] findMaster [lindex [dict get $best $name] 0]]
    }
    estimate_parasitics -placement
  }
  dict map {name list} $pads { llength $list }
}

set target 0
foreach row {0 1 2 3 4} {
  set before($row) [mean_arrival [row_pins $row] ss]
  set target [expr {max($target, $before($row))}]
}
set counts [pad_together [lmap row {0 1 2 3 4} {
  list [$block findInst clock_row_$row] [row_pins $row] $target clock_row_${row}_pad
}]]
set file [open $report_dir/7_cts_rows.rpt a]
foreach row {0 1 2 3 4} {
  puts $file [format "row %d: %5.1f ps before, %d pad buffers, %5.1f ps after at SS" $row $before($row) \
    [dict get $counts clock_row_${row}_pad] [mean_arrival [row_pins $row] ss]]
}
close $file

# BRANCH BALANCE
# The ungated registers of each unit are delayed to the mean arrival of its gated
# ones at SS, and then every unit to the latest unit.
set ungated {}
dict for {key iterms} $unit_sinks {
  if {[lindex $key 1] ne "flops"} continue
  foreach iterm $iterms {
    dict set ungated [string map {\\ {}} [[$iterm getInst] getName]] 1
  }
}
set unit_pins {}
foreach pin [top_clock_pins] {
  set name [string map {\\ {}} [get_full_name [get_cells -of_objects $pin]]]
  dict lappend unit_pins "[unit_of $name] [expr {[dict exists $ungated $name] ? "flops" : "gates"}]" $pin
}

set jobs {}
foreach unit [dict keys $units] {
  if {![dict exists $unit_pins "$unit gates"] || ![dict exists $unit_pins "$unit flops"]} continue
  set gated [mean_arrival [dict get $unit_pins "$unit gates"] ss]
  set plain [mean_arrival [dict get $unit_pins "$unit flops"] ss]
  set file [open $report_dir/7_cts_rows.rpt a]
  puts $file [format "%s: gated registers %5.1f ps, ungated %5.1f ps at SS" $unit $gated $plain]
  close $file
  if {$plain < $gated} {
    lappend jobs [list [$block findInst clock_${unit}_flops] [dict get $unit_pins "$unit flops"] $gated clock_${unit}_flops_pad]
  } else {
    lappend jobs [list [$block findInst clock_${unit}_gates] [dict get $unit_pins "$unit gates"] $plain clock_${unit}_gates_pad]
  }
}
pad_together $jobs

set target 0
foreach unit [dict keys $units] {
  set pins($unit) {}
  foreach kind {gates flops} {
    if {[dict exists $unit_pins "$unit $kind"]} {
      lappend pins($unit) {*}[dict get $unit_pins "$unit $kind"]
    }
  }
  set before($unit) [mean_arrival $pins($unit) ss]
  set target [expr {max($target, $before($unit))}]
}
set counts [pad_together [lmap unit [dict keys $units] {
  list [$block findInst clock_$unit] $pins($unit) $target clock_${unit}_pad
}]]
set file [open $report_dir/7_cts_rows.rpt a]
foreach unit [dict keys $units] {
  lassign [dict get [arrival_spread $pins($unit)] ss] low mean high
  puts $file [format "%s: %5.1f ps before, %d pad buffers, %5.1f ps after at SS, from %5.1f to %5.1f ps" $unit \
    $before($unit) [dict get $counts clock_${unit}_pad] $mean $low $high]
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
set count [dict get [pad_together [list [list [$block findInst clock_top] [top_clock_pins] $top_target clock_top_pad]]] clock_top_pad]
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
# Setup at SS and hold at both corners, with the margin across tile pins.
repair_timing_with_tile_margin -setup_margin 0 -hold_margin 5 -repair_tns 100
detailed_placement
check_placement -verbose
global_connect

# REPORT
estimate_parasitics -placement
report_timing_summary "after repair"
report_backend $report_dir/7_cts.rpt
report_cts -out_file $report_dir/7_cts_tree.rpt
save_stage $result_dir/7_cts.odb
