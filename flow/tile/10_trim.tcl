source flow/common/platform.tcl
source $::env(TILE_SETTINGS)
source flow/tile/stage.tcl
source flow/common/vt_swap.tcl

set result_dir $::env(RESULT_DIR)
set corners {ss tt ff}
set setup_target_ps 20              ;# flat timing reads the register-file ports through these paths
set hold_target_ps 5                ;# flat timing at the top reads hold inside the tile 4 to 6 ps worse
set hold_setup_reserve_ps 60
set slew_limit_ps 320
open_stage $result_dir/10_eco.odb $corners
set ::clock_tree_built 1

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

# sta::worst_slack kept a stale -1,218 ps after replace_cell in trials, while every
# path and pin read -16 ps at worst, so the figures are taken from the worst paths.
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
set block [ord::get_db_block]
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [$inst getLocation] [$inst getOrient]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  dict set pins_before [$net getName] [net_pins $net]
}

# VT SWAPS
# Hold first, so that setup repair sees the slower cells, and hold again after it.
set vt_swaps {}
set lines [list [slack_line "routed"]]
set slow_drivers [llength [slow_pin_drivers $slew_limit_ps]]
set hold_swaps [swap_for_hold {ff ss} $hold_target_ps $hold_setup_reserve_ps]
lappend lines [slack_line "after hold swaps"]
set setup_swaps [swap_for_setup ss $setup_target_ps]
lappend lines [slack_line "after setup swaps"]
set slew_swaps [swap_for_slew $slew_limit_ps]
incr hold_swaps [swap_for_hold {ff ss} $hold_target_ps $hold_setup_reserve_ps]
lappend lines [slack_line "after slew and hold swaps"]
set slow_after [slow_pin_drivers $slew_limit_ps]

# BUFFERS
# Where no cell is left to swap, buffers go in for slew and hold, and only their nets
# are routed again.
remove_fillers
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
foreach {layer adjustment} $routing_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
repair_design -slew_margin 5 -cap_margin 5
repair_timing -hold -hold_margin $hold_target_ps -setup_margin 0
lappend lines [slack_line "after buffers"]

# Every cell that was placed before is locked, swapped ones too, so that only the new
# buffers move.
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

# CHANGED NETS
# A Vt twin keeps its pins, so only nets whose pins changed or whose cells moved lose
# their wires. The router stopped on a scan-enable pin of an untouched net without an
# access point (DRT-1231) in trials, so the scan-enable nets are routed again too.
set changed_nets {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] ni {POWER GROUND}
      && (![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net])} {
    lappend changed_nets $net
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [list [$inst getLocation] [$inst getOrient]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend changed_nets $net
    }
  }
}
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

# FILL
# A gap takes fill of its neighbours' implant, so each filler comes in all three Vts.
filler_placement [concat $fill_cells [lmap cell $fill_cells {regsub {_L$} $cell _SL}] \
  [lmap cell $fill_cells {regsub {_L$} $cell _R}]]
check_placement -verbose
global_connect

# DETAILED ROUTE
set drc_file $result_dir/reports/10_trim_drc.rpt
detailed_route -output_drc $drc_file -drc_report_iter_step 1 -verbose 1
if {![design_is_routed]} {
  error "the design has unrouted nets after the repair"
}
set violations 0
if {[file exists $drc_file]} {
  set violations [regexp -all -line {^\s*violation type:} [exec cat $drc_file]]
}

# REPORT
set counts [dict create L 0 SL 0 R 0]
set total 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || ![regexp {_ASAP7_75t_(\w+)$} [$master getName] -> vt]} {
    continue
  }
  incr total
  dict incr counts $vt
}
set slvt_fraction [expr {double([dict get $counts SL]) / $total}]

set file [open $result_dir/reports/10_trim.rpt w]
puts $file [join $lines \n]
puts $file "cells to RVT for hold: $hold_swaps"
puts $file "cells to SLVT for setup: $setup_swaps"
puts $file "drivers to SLVT for slew: $slew_swaps of $slow_drivers over $slew_limit_ps ps, [llength $slow_after] still over"
foreach inst $slow_after {
  puts $file "  [$inst getName] [[$inst getMaster] getName]"
}
puts $file "nets routed again: [llength $changed_nets]"
puts $file "router violations $violations"
puts $file [format "cells by Vt: %s of %d, SLVT %.1f%%" $counts $total [expr {100 * $slvt_fraction}]]
puts $file "swapped cells:"
foreach swap $vt_swaps {
  puts $file "  [join $swap { -> }]"
}
close $file
if {$slvt_fraction > $max_slvt_fraction} {
  error [format "SLVT share %.1f%% is over the limit" [expr {100 * $slvt_fraction}]]
}
save_stage $result_dir/10_trim.odb
