source flow/top/load.tcl
source flow/top/backend.tcl
source flow/common/vt_swap.tcl
set ::clock_tree_built 1
set hold_target_ps 5
set hold_setup_reserve_ps 60
open_top_stage $result_dir/9_route.odb
set block [ord::get_db_block]

# PARASITICS
# The SDC sets port loads only once parasitics exist, so the SPEF is read again after it.
proc read_extracted {} {
  foreach corner $::corners {
    read_spef -corner $corner $::result_dir/9_route.spef
  }
}
read_flow_sdc
read_extracted
read_flow_sdc
read_extracted

# sta::worst_slack kept stale figures after replace_cell in the tile's trials, so the
# figures are taken from the worst paths.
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

# TILE PIN HOLD MARGIN
# The tile's Liberty view reads hold across its pins up to 20.2 ps more optimistic
# than flat timing, because its constraints carry no on-chip-variation derate. Hold is
# therefore repaired here with 20 ps more hold uncertainty on the tile clock pins and
# on the top registers that capture a tile output, and the margin is taken off after
# the repair. A pin's uncertainty replaces the clock's, so setup keeps the SDC's value.
set vt_swaps {}
set lines [list [slack_line "routed"]]
set tile_pins [tile_margin_pins]
set_clock_uncertainty -setup 35 $tile_pins
set_clock_uncertainty -hold 30 $tile_pins
lappend lines [slack_line "routed, tile pin margin"]

# HOLD SWAPS
# Scan shift paths between units whose clock branches end up to 100 ps apart after
# routing miss hold. Swapping their cells to RVT keeps every wire.
set hold_swaps [swap_for_hold $corners $hold_target_ps $hold_setup_reserve_ps]
lappend lines [slack_line "after hold swaps, tile pin margin"]

# HOLD BUFFERS
# Where no cell is left to swap, hold buffers go in, and only their nets are routed again.
remove_fillers
set_routing_layers -signal M2-M7 -clock M4-M7
foreach {layer adjustment} {M2 0.45 M3 0.30 M4 0.25 M5 0.25 M6 0.25 M7 0.25} {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
repair_timing -hold -hold_margin $hold_target_ps -setup_margin 0
lappend lines [slack_line "after hold buffers, tile pin margin"]
unset_clock_uncertainty -setup -hold $tile_pins
lappend lines [slack_line "after the repair"]

# Every cell that was placed before is locked, swapped ones too, so that only the
# new buffers move.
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
# their wires.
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
# The router stopped on a scan-enable pin of an untouched net without an access point
# (DRT-1231), as in the tile's trials, so the scan-enable nets are routed again too.
# Where only Vt twins changed, no wire is touched and the router is not run, because
# it ripped up the rerouted scan-enable nets' neighbours and then stopped on a scan
# input of an untouched net (DRT-1231) in the same way.
set changed_nets [lsort -unique $changed_nets]
set route_again [expr {[llength $changed_nets] > 0}]
if {$route_again} {
  foreach inst [$block getInsts] {
    set iterm [$inst findITerm SE]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend changed_nets [$iterm getNet]
    }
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
set fill_cells {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L
  DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
filler_placement [concat $fill_cells [lmap cell $fill_cells { regsub {_L$} $cell _SL }] \
  [lmap cell $fill_cells { regsub {_L$} $cell _R }]]
check_placement -verbose
global_connect

# DETAILED ROUTE
set drc_file $report_dir/9_eco_drc.rpt
file delete $drc_file
if {$route_again} {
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
save_stage $result_dir/9_eco.odb
