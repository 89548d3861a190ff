source flow/common/platform.tcl
source $::env(TILE_SETTINGS)

set result_dir $::env(RESULT_DIR)
set report_file $result_dir/reports/6_place.rpt
open_stage $result_dir/5_scan.odb ss
read_sdc $::env(FUNC_SDC)

# CONSTRAINT CHECK
# The SDC is checked as written, before the flow frees scan_en below. An unconstrained
# endpoint, an unclocked register or a loop stops the flow here.
set check_file $result_dir/reports/6_place_check_setup.rpt
check_setup -verbose > $check_file
if {[file size $check_file] > 0} {
  puts [exec cat $check_file]
  puts "ERROR: check_setup is not clean"
  exit 1
}

# SCAN ENABLE
# The functional mode ties scan_en low by case analysis, and the resizer leaves a constant
# net alone. Placement frees it, so that its fanout of every SE pin gets a buffer tree.
# scan_en is static in both sign-off modes (held by case analysis in each), so its paths
# are not timed here, which keeps setup repair on the functional paths.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

# GLOBAL PLACEMENT
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer

global_placement -timing_driven -routability_driven -density $place_density
if {[info exists ::env(STOP_AFTER_GLOBAL_PLACE)]} {
  save_stage $result_dir/6_global_place.odb
  exit 0
}

# The unit guides have done their work once the cells are spread. Repair buffers join no
# group and would be pushed out of the boxes, so the regions go before any repair.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    set unit_of($inst) [$group getName]
  }
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# PORT BUFFERS AND DESIGN RULES
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
detailed_placement
global_connect

# SETUP REPAIR
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# REPORT
estimate_parasitics -placement
set report [open $report_file w]
close $report
report_worst_slack -max -digits 1 >> $report_file
report_tns -max -digits 1 >> $report_file
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
report_design_area >> $report_file

set counts [dict create]
set total 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  incr total
  regexp {_ASAP7_75t_(\w+)$} [$master getName] -> vt
  dict incr counts $vt
}
set slvt [expr {[dict exists $counts SL] ? [dict get $counts SL] : 0}]
set report [open $report_file a]
puts $report "cells by Vt: $counts of $total"
puts $report [format "SLVT fraction %.1f%% (limit %.0f%%)" [expr {100.0 * $slvt / $total}] [expr {100 * $max_slvt_fraction}]]
close $report

# CELL MAP FOR THE PICTURE
set dbu [$block getDbUnitsPerMicron]
set map [open $result_dir/reports/6_place_cells.txt w]
set die [$block getDieArea]
puts $map "die 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]"
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[info exists unit_of($inst)]} {
    set unit $unit_of($inst)
  } elseif {[[$inst getMaster] getType] ne "CORE"} {
    set unit tap
  } else {
    set unit other
  }
  puts $map [format "%s %.3f %.3f %.3f %.3f" $unit [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    puts $map [format "pin %.3f %.3f %.3f %.3f" [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}
close $map
save_stage $result_dir/6_place.odb
