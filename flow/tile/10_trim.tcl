source flow/common/platform.tcl
source $::env(TILE_SETTINGS)
source flow/tile/stage.tcl
source flow/common/vt_swap.tcl
source flow/tile/eco_route.tcl

set result_dir $::env(RESULT_DIR)
set corners {ss tt ff}
set setup_target_ps 20              ;# flat timing reads the register-file ports through these paths
set hold_target_ps 5                ;# flat timing at the top reads hold inside the tile 4 to 6 ps worse
set hold_setup_reserve_ps 60
set slew_limit_ps 320
open_stage $result_dir/10_clock.odb $corners
set ::clock_tree_built 1

# PARASITICS
# The SDC sets port loads only once parasitics exist, so the SPEF is read again after it.
proc read_extracted {} {
  foreach corner $::corners {
    read_spef -corner $corner $::result_dir/10_clock.spef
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

# STATE BEFORE THE REPAIR
eco_snapshot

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
eco_start_route
repair_design -slew_margin 5 -cap_margin 5
repair_timing -hold -hold_margin $hold_target_ps -setup_margin 0
lappend lines [slack_line "after buffers"]

# Only the new buffers move, and only nets whose pins changed are routed again.
lassign [eco_finish_route $result_dir/reports/10_trim_drc.rpt] rerouted violations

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
puts $file "nets routed again: $rerouted"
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
