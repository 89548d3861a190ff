source flow/common/platform.tcl
source $::env(TILE_SETTINGS)
source flow/tile/stage.tcl

set result_dir $::env(RESULT_DIR)
set corners {ss tt ff}
open_stage $result_dir/10_route.odb $corners
set ::clock_tree_built 1
read_flow_sdc

# EXTRACTED PARASITICS
# The SDC sets port loads only once parasitics exist, so the SPEF is read again after it.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef $result_dir/10_eco_routed.spef
write_spef $spef
foreach corner $corners {
  read_spef -corner $corner $spef
}
read_flow_sdc
foreach corner $corners {
  read_spef -corner $corner $spef
}

proc report_slack {label} {
  foreach corner $::corners {
    puts [format "%s at %s: setup WNS %.1f ps, hold WNS %.1f ps" $label $corner \
      [sta::worst_slack -max -scene $corner] [sta::worst_slack -min -scene $corner]]
  }
  puts "$label: [llength [[ord::get_db_block] getInsts]] instances"
}
report_slack "routed"
report_check_types -max_slew -max_capacitance -max_fanout -violators

# REPAIR
# Slew first, then setup and hold on the extracted wires, with the hold margin that flat
# timing at the top needs.
set block [ord::get_db_block]
set before [dict create]
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {concat [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  dict set pins_before [$net getName] [net_pins $net]
}
repair_design
repair_timing -setup_margin $setup_margin_ps -hold_margin $hold_margin_ps -repair_tns 100
report_slack "repaired, before rerouting"

# LEGALIZE
# Cells that the repair left alone are locked, so that only new and resized cells move.
# Fill comes out first to give them room and goes back before the router runs.
remove_fillers
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend kept $inst
  }
}
global_route -start_incremental
detailed_placement
foreach inst $kept {
  $inst setPlacementStatus PLACED
}

# REROUTE
# Every net on a new, resized or moved cell, and every net whose pins changed, loses
# its wires and is routed again.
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
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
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
puts "ECO: [llength $changed_nets] nets to route again"
foreach net $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
filler_placement [concat $fill_cells [lmap cell $fill_cells {regsub {_L$} $cell _SL}]]
check_placement -verbose
global_connect
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set drc_file $result_dir/reports/10_eco_drc.rpt
detailed_route -output_drc $drc_file -verbose 1
if {![design_is_routed]} {
  puts "ERROR: the design has unrouted nets after the ECO"
  exit 1
}
set violations 0
if {[file exists $drc_file]} {
  set violations [regexp -all -line {^\s*violation type:} [exec cat $drc_file]]
}
puts "ECO: router violations $violations"
save_stage $result_dir/10_eco.odb
