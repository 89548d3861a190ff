source flow/top/load.tcl
source flow/top/backend.tcl
source flow/common/vt_swap.tcl
set ::clock_tree_built 1
set hold_target_ps 5
set hold_setup_reserve_ps 60
set start_dir $::env(START_DIR)
open_top_stage $start_dir/10_final.odb
set block [ord::get_db_block]

# PARASITICS
# The released top's own extraction, with the ECO tile's views. The SDC sets port loads
# only once parasitics exist, so the SPEF is read again after it.
proc read_extracted {} {
  foreach corner $::corners {
    read_spef -corner $corner $::start_dir/10_final.spef
  }
}
read_flow_sdc
read_extracted
read_flow_sdc
read_extracted

proc worst_path_slack {corner delay} {
  set path_ends [find_timing_paths -path_delay $delay -scenes $corner -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
  if {[llength $path_ends] == 0} {
    return 1e9
  }
  expr {[[lindex $path_ends 0] slack] * 1e12}
}

proc slack_line {label} {
  set line $label
  foreach corner $::corners {
    append line [format ", %s setup %.1f hold %.1f" [string toupper $corner] \
      [worst_path_slack $corner max] [worst_path_slack $corner min]]
  }
  puts $line
  return $line
}

proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {concat [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
}

# STATE BEFORE THE REPAIR
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  dict set pins_before [$net getName] [net_pins $net]
}

# TILE PIN PATHS
# The worst slack of the paths into and out of the tiles' pins, in ps.
proc tile_pin_slack {corner delay} {
  set tiles [get_cells -filter "ref_name == cgra_tile" *]
  set worst 1e9
  foreach side {-to -from} direction {input output} {
    foreach path [find_timing_paths $side [get_pins -of_objects $tiles -filter "direction == $direction"] \
        -path_delay $delay -scenes $corner -sort_by_slack -group_path_count 1 -endpoint_path_count 1] {
      set worst [expr {min($worst, [$path slack] * 1e12)}]
    }
  }
  return $worst
}

proc tile_pin_line {label} {
  set line "$label, tile pins"
  foreach corner $::corners {
    append line [format ", %s setup %.1f hold %.1f" [string toupper $corner] \
      [tile_pin_slack $corner max] [tile_pin_slack $corner min]]
  }
  puts $line
  return $line
}

# REPAIR
# Only the views changed, so the repair runs only where they leave a path across a tile
# pin under the flow's targets: Vt swaps first, which keep every wire, then hold
# buffers. The new views carry no optimism across the tile's pins, so the repair works
# to the SDC alone, without the released stage's extra margin there.
set vt_swaps {}
set lines [list [slack_line "released top, ECO tile views"] [tile_pin_line "released top, ECO tile views"]]
set hold_swaps 0
set tile_hold [tcl::mathfunc::min {*}[lmap corner $corners {tile_pin_slack $corner min}]]
set tile_setup [tcl::mathfunc::min {*}[lmap corner $corners {tile_pin_slack $corner max}]]
if {$tile_setup < 0} {
  error [format "setup across the tile pins is %.1f ps, which this stage does not repair" $tile_setup]
}
set route_again 0
if {$tile_hold < $hold_target_ps} {
  set hold_swaps [swap_for_hold $corners $hold_target_ps $hold_setup_reserve_ps]
  lappend lines [slack_line "after hold swaps"]
  set hold_worst [tcl::mathfunc::min [worst_path_slack ss min] [worst_path_slack ff min]]
  set route_again [expr {$hold_worst < $hold_target_ps}]
} else {
  lappend lines [format "no repair: hold across the tile pins %.1f ps, target %d ps" $tile_hold $hold_target_ps]
}
if {$route_again} {
  remove_fillers
  set_routing_layers -signal M2-M7 -clock M4-M7
  foreach {layer adjustment} {M2 0.45 M3 0.30 M4 0.25 M5 0.25 M6 0.25 M7 0.25} {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental
  repair_timing -hold -hold_margin $hold_target_ps -setup_margin 0
  lappend lines [slack_line "after hold buffers"]

  set kept {}
  foreach inst [$block getInsts] {
    if {[dict exists $cells_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend kept $inst
    }
  }
  detailed_placement
  foreach inst $kept {
    $inst setPlacementStatus PLACED
  }
}

# CHANGED NETS
# As in the released repair stage: nets whose pins changed or whose cells moved, and
# the scan-enable nets, lose their wires, and Vt twins alone touch no wire.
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
  if {![dict exists $cells_before $name]} {
    set moved 1
  } else {
    lassign [dict get $cells_before $name] master location orient
    set moved [expr {$location ne [$inst getLocation] || $orient ne [$inst getOrient]}]
  }
  if {!$moved} {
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
if {[llength $changed_nets]} {
  foreach inst [$block getInsts] {
    set iterm [$inst findITerm SE]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend changed_nets [$iterm getNet]
    }
  }
  set changed_nets [lsort -unique $changed_nets]
  foreach net $changed_nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental

  set fill_cells {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L
    DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
  filler_placement [concat $fill_cells [lmap cell $fill_cells { regsub {_L$} $cell _SL }] \
    [lmap cell $fill_cells { regsub {_L$} $cell _R }]]
  check_placement -verbose
  global_connect
}

set drc_file $report_dir/9_eco_drc.rpt
file delete $drc_file
if {[llength $changed_nets]} {
  detailed_route -output_drc $drc_file -verbose 1
}
if {![design_is_routed]} {
  error "the design has unrouted nets after the repair"
}

# REPORT
set violations 0
if {[file exists $drc_file]} {
  set violations [regexp -all -line {^\s*violation type:} [exec cat $drc_file]]
}
set file [open $report_dir/9_eco.rpt w]
puts $file [join $lines \n]
puts $file "cells to RVT for hold: $hold_swaps"
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $cells_before [$inst getName]] && ![regexp {^(DECAP|FILLER)} [[$inst getMaster] getName]]} {
    incr added
  }
}
puts $file "cells added: $added"
puts $file "nets routed again: [llength $changed_nets]"
puts $file "router violations $violations"
foreach net $changed_nets {
  puts $file "  [$net getName]"
}
puts $file "swapped cells:"
foreach swap $vt_swaps {
  puts $file "  [join $swap { -> }]"
}
close $file
puts [exec cat $report_dir/9_eco.rpt]
save_stage $result_dir/9_eco.odb
