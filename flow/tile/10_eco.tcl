source flow/common/platform.tcl
source $::env(TILE_SETTINGS)
source flow/tile/stage.tcl

set result_dir $::env(RESULT_DIR)
set corners {ss tt ff}
set clock_slew_target_ps 50         ;# the limit is 60 ps at TT, SS reads a few ps more
set clock_split_buffer BUFx12f_ASAP7_75t_L
set eco_slew_margin 30              ;# percent, rerouting raised slews by up to 23%
set eco_setup_margin_ps 10          ;# rerouting the repaired nets cost up to 10 ps in trials
set eco_hold_margin_ps 8            ;# 5 ps kept for flat timing at the top, 3 ps for rerouting
open_stage $result_dir/10_route.odb $corners
set ::clock_tree_built 1
read_flow_sdc
set block [ord::get_db_block]

# EXTRACTED PARASITICS
# The wires are extracted in a session of their own, since extraction drops the router's
# patches from the database. The SDC sets port loads only once parasitics exist, so the
# SPEF is read again after it.
set spef $result_dir/10_route.spef
proc read_extracted {} {
  foreach corner $::corners {
    read_spef -corner $corner $::spef
  }
}
read_extracted
read_flow_sdc
read_extracted

proc report_slack {label} {
  foreach corner $::corners {
    puts [format "%s at %s: setup WNS %.1f ps, hold WNS %.1f ps" $label $corner \
      [sta::worst_slack -max -scene $corner] [sta::worst_slack -min -scene $corner]]
  }
}

# Clock pins whose slew at any corner is over the given limit, by the net that drives them.
proc slow_clock_nets {limit_ps} {
  set nets [dict create]
  foreach pin [get_pins -hierarchical */CLK] {
    if {[get_property $pin slew_max] > $limit_ps} {
      set net [[sta::sta_to_db_pin $pin] getNet]
      dict lappend nets [$net getName] $pin
    }
  }
  return $nets
}

report_slack "routed"
set slow_before [slow_clock_nets $clock_slew_target_ps]
puts "routed: [dict size $slow_before] clock nets with sinks over $clock_slew_target_ps ps"
report_check_types -max_slew -max_capacitance -max_fanout -violators

# STATE BEFORE THE REPAIR
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {concat [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
}
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  dict set pins_before [$net getName] [net_pins $net]
}

remove_fillers

# CLOCK LEAVES
# The tree builder gave some gated leaves one buffer for flops up to 70 um apart, whose
# far ends see twice the clock slew limit. Each such leaf is split at the median of its
# longer side, and a clock buffer at the middle of each half drives that half.
set split_count 0
dict for {net_name pins} $slow_before {
  set net [$block findNet $net_name]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend sinks $iterm
    }
  }
  if {[llength $sinks] < 4} {
    continue
  }
  set points [lmap iterm $sinks {lrange [$iterm getAvgXY] 1 2}]
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set order [lsort -integer -indices [lmap point $points {lindex $point $axis}]]
  set half [expr {[llength $order] / 2}]
  foreach group [list [lrange $order 0 [expr {$half - 1}]] [lrange $order $half end]] {
    set load_pins {}
    set sum_x 0
    set sum_y 0
    foreach index $group {
      set iterm [lindex $sinks $index]
      lappend load_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set sum_x [expr {$sum_x + [lindex $points $index 0]}]
      set sum_y [expr {$sum_y + [lindex $points $index 1]}]
    }
    set x [expr {$sum_x / [llength $group] / 1000.0}]
    set y [expr {$sum_y / [llength $group] / 1000.0}]
    insert_buffer -buffer_cell $clock_split_buffer -load_pins $load_pins -location [list $x $y] \
      -buffer_name clock_split_$split_count -net_name clock_split_net_$split_count
    incr split_count
  }
}
puts "clock leaves split: [dict size $slow_before], buffers added: $split_count"

# REPAIR
# Slew first, then setup and hold on the extracted wires. The margins cover the change of
# the rerouted nets.
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
repair_timing -setup_margin $eco_setup_margin_ps -hold_margin $eco_hold_margin_ps -repair_tns 100
report_slack "repaired, before rerouting"

# LEGALIZE
# Cells that the repair left alone are locked, so that only new and resized cells move.
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name]
      && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend kept $inst
  }
}
detailed_placement
foreach inst $kept {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# CHANGED NETS
# Every net whose pins changed, and every net on a new, resized or moved cell, for the report.
set changed_nets {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    lappend changed_nets $net
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend changed_nets $net
    }
  }
}
set changed_nets [lsort -unique $changed_nets]
set changed_names [lmap net $changed_nets {$net getName}]

# GLOBAL ROUTE
# On a routed database the router stopped on pins of untouched nets without an access
# point (DRT-1231). An incremental global route of the repaired nets alone gave guides on
# which the router's first pass ended with 25,160 markers in place of 18,727, and with
# access points chosen again it stopped on congestion (GRT-0232). So every wire is removed
# and the whole tile is routed again as in the global route stage, with access points
# chosen first, so that the guides start where the router can reach the pins.
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
foreach {layer adjustment} $routing_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -congestion_report_file $result_dir/reports/10_eco_congestion.rpt -verbose

set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [llength [$net getGuides]] == 0
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
set file [open $result_dir/reports/10_eco.rpt w]
puts $file "clock leaves split: [dict size $slow_before], buffers added: $split_count"
puts $file "nets changed by the repair: [llength $changed_nets]"
puts $file "nets without guides: $unrouted"
foreach name [lsort $changed_names] {
  puts $file "  $name"
}
close $file
puts "ECO: [llength $changed_nets] nets changed, $unrouted nets without guides"
if {$unrouted > 0} {
  error "$unrouted nets have no guides"
}
global_connect
save_stage $result_dir/10_eco_placed.odb
