source flow/common/platform.tcl

set result_dir $::env(RESULT_DIR)
set report_dir $result_dir/reports

proc read_tile_libs {} {
  foreach corner {ss ff} {
    read_liberty -corner $corner $::env(TILE_LIB_[string toupper $corner])
  }
}

# Tiles are numbered along rows from the south-west, as in the address map.
proc tile_number_inst {number} {
  if {$number < 12} {
    set x [expr {$number % 4}]
    set y [expr {$number / 4}]
  } else {
    set x [expr {($number - 12) % 2}]
    set y [expr {3 + ($number - 12) / 2}]
  }
  [ord::get_db_block] findInst u_tile_x${x}_y${y}
}

# M8 and M9 carry no resistance in the platform, which stops power analysis.
# The resistances are the extraction rules'. No signal is routed there, so the
# capacitance only has to be positive.
proc set_top_rc {} {
  set_platform_rc
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-1
}

proc open_top_stage {db} {
  read_platform_libs {ss ff} $::place_vts
  read_tile_libs
  read_db $db
  # set_dont_use needs the linked design that read_db brings, so the list is
  # applied only after it. Applied earlier, RVT cells from the port driver's
  # libraries are free to the resizer.
  apply_dont_use
  set_top_rc
  read_sdc constraints/cgra_top.func.sdc
}

# report_design_area writes to the log only, so the cell count and area are
# summed here, and the report file is started afresh.
proc report_stage {name} {
  set file $::report_dir/$name.rpt
  set count 0
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [string match TAPCELL* [$master getName]]} continue
    incr count
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  set handle [open $file w]
  puts $handle [format "standard cells %d, area %.1f um2 (taps and tiles not counted)" $count $area]
  close $handle
  report_tns -digits 1 >> $file
  report_worst_slack -max -digits 1 >> $file
  report_worst_slack -min -digits 1 >> $file
  report_checks -path_delay max -group_path_count 10 -format end >> $file
  report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $file
}
