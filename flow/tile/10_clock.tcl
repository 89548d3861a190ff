source flow/common/platform.tcl
source $::env(TILE_SETTINGS)
source flow/tile/stage.tcl
source flow/tile/eco_route.tcl

set result_dir $::env(RESULT_DIR)
set corners {ss tt}
set clock_slew_target_ps 55         ;# at SS, which reads about 10% over TT, whose limit is 60 ps
open_stage $result_dir/10_eco.odb $corners
set ::clock_tree_built 1
set block [ord::get_db_block]

# PARASITICS
# The SDC sets port loads only once parasitics exist, so the SPEF is read again after it.
proc read_extracted {} {
  foreach corner $::corners {
    read_spef -corner $corner $::result_dir/10_eco.spef
  }
}
read_flow_sdc
read_extracted
read_flow_sdc
read_extracted

# Register clock pins over the target at any loaded corner, by the net that drives them.
proc slow_clock_nets {limit_ps} {
  set nets [dict create]
  foreach pin [get_pins -hierarchical */CLK] {
    if {[get_property $pin slew_max] > $limit_ps} {
      set net [[sta::sta_to_db_pin $pin] getNet]
      dict set nets [$net getName] 1
    }
  }
  return [dict keys $nets]
}

proc bounding_span {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

proc centroid {points} {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]
}

# STATE BEFORE THE SPLIT
set lines {}
set slow_nets [slow_clock_nets $clock_slew_target_ps]
foreach net_name $slow_nets {
  set line "over $clock_slew_target_ps ps: $net_name"
  foreach pin [get_pins -of_objects [get_nets $net_name] -filter "direction == input"] {
    append line [format "\n  %s %.1f ps" [get_full_name $pin] [get_property $pin slew_max]]
  }
  puts $line
  lappend lines $line
}
if {$slow_nets eq {}} {
  set file [open $result_dir/reports/10_clock.rpt w]
  puts $file "no clock pin over $clock_slew_target_ps ps, nothing split"
  close $file
  save_stage $result_dir/10_clock.odb
  exit
}
eco_snapshot
eco_start_route

# LEAF SPLIT
# The repair stage split long leaves at the median of their longer side, so that a half
# could still hold flops at both ends of the tile (the shadow registers of one context
# group sit beside the units that they steer). Such a leaf's registers are cut in two
# where the larger of the two groups' spans is smallest. The buffer moves to the middle
# of the first group, and a twin on the same parent net drives the second, so the depth
# of the tree is kept.
set split_count 0
set moved {}
foreach net_name $slow_nets {
  set net [$block findNet $net_name]
  set driver NULL
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set driver $iterm
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      lappend sinks $iterm
    }
  }
  if {$driver eq "NULL" || [llength $sinks] < 2
      || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    error "$net_name: no buffer-driven leaf with two or more registers to split"
  }
  set buffer [$driver getInst]
  set parent [[$buffer findITerm A] getNet]

  set points [lmap iterm $sinks {lrange [$iterm getAvgXY] 1 2}]
  set best {}
  foreach axis {0 1} {
    set order [lsort -integer -indices [lmap point $points {lindex $point $axis}]]
    for {set cut 1} {$cut < [llength $order]} {incr cut} {
      set first [lrange $order 0 [expr {$cut - 1}]]
      set second [lrange $order $cut end]
      set span [expr {max([bounding_span [lmap index $first {lindex $points $index}]],
        [bounding_span [lmap index $second {lindex $points $index}]])}]
      if {$best eq {} || $span < [lindex $best 0]} {
        set best [list $span $first $second]
      }
    }
  }
  lassign $best span first second

  lassign [centroid [lmap index $first {lindex $points $index}]] x y
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  lappend moved [$buffer getName]

  set load_pins {}
  foreach index $second {
    set iterm [lindex $sinks $index]
    $iterm disconnect
    $iterm connect $parent
    lappend load_pins [get_pins [[$iterm getInst] getName]/CLK]
  }
  lassign [centroid [lmap index $second {lindex $points $index}]] x y
  insert_buffer -buffer_cell [[$buffer getMaster] getName] -load_pins $load_pins \
    -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
    -buffer_name clock_cluster_$split_count -net_name clock_cluster_net_$split_count
  incr split_count
  set line [format "split %s: %d and %d registers, larger span %.1f um" $net_name \
    [llength $first] [llength $second] [expr {$span / 1000.0}]]
  puts $line
  lappend lines $line
}

# ROUTE
lassign [eco_finish_route $result_dir/reports/10_clock_drc.rpt $moved] rerouted violations

set file [open $result_dir/reports/10_clock.rpt w]
puts $file [join $lines \n]
puts $file "leaves split: [llength $slow_nets], buffers added: $split_count"
puts $file "nets routed again: $rerouted"
puts $file "router violations $violations"
close $file
save_stage $result_dir/10_clock.odb
