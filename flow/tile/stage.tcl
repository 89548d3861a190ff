# FLOW CONSTRAINTS
# The functional SDC as sign-off reads it, with scan_en freed for the flow alone, as in
# placement. Its own paths are not timed, so that the SI pins are timed at the
# functional clock and hold repair covers the shift paths.
proc read_flow_sdc {} {
  read_sdc $::env(FUNC_SDC)
  unset_case_analysis [get_ports scan_en]
  set_false_path -from [get_ports scan_en]
}

# STAGE REPORT
# Setup at SS, hold at each loaded corner, the clock tree at SS and TT where loaded,
# the worst paths and the Vt mix.
proc report_stage {file corners} {
  set report [open $file w]
  puts $report [format "setup WNS %.1f ps at SS" [sta::worst_slack -max -scene ss]]
  foreach corner $corners {
    puts $report [format "hold WNS %.1f ps at %s" [sta::worst_slack -min -scene $corner] [string toupper $corner]]
  }
  close $report
  report_tns -max -digits 1 >> $file
  report_tns -min -digits 1 >> $file

  foreach corner $corners {
    if {$corner ni {ss tt}} {
      continue
    }
    set report [open $file a]
    puts $report "\nclock tree at [string toupper $corner]"
    close $report
    report_clock_latency -scenes $corner -digits 1 >> $file
    report_clock_skew -setup -scenes $corner -digits 1 >> $file
    report_clock_skew -hold -scenes $corner -digits 1 >> $file
  }

  report_checks -path_delay max -scenes ss -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $file
  foreach corner $corners {
    report_checks -path_delay min -scenes $corner -group_path_count 2 -format full_clock_expanded -digits 1 >> $file
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  report_design_area >> $file

  set counts [dict create]
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
      continue
    }
    incr total
    regexp {_ASAP7_75t_(\w+)$} [$master getName] -> vt
    dict incr counts $vt
  }
  set slvt [expr {[dict exists $counts SL] ? [dict get $counts SL] : 0}]
  set report [open $file a]
  puts $report "cells by Vt: $counts of $total"
  puts $report [format "SLVT fraction %.1f%% (limit %.0f%%)" [expr {100.0 * $slvt / $total}] [expr {100 * $::max_slvt_fraction}]]
  close $report
}
