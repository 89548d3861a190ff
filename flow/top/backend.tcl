set corners {ss ff}

# FLOW CONSTRAINTS
# The functional SDC as sign-off reads it, with scan_en freed for the flow alone.
# Its own paths are not timed, so the SI pins are timed at the functional clock and
# hold repair covers the shift paths.
proc read_flow_sdc {} {
  read_sdc constraints/cgra_top.func.sdc
  free_scan_enable
}

proc free_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
  set_false_path -from [get_ports scan_en]
}

proc tile_box {x y} {
  [[ord::get_db_block] findInst u_tile_x${x}_y${y}] getBBox
}

# CLOCK ARRIVALS
# The latest rising core_clk arrival at a pin, in ps, for each corner.
proc clock_arrival {pin} {
  sta::worst_slack -max
  set found {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \^max core_clk \^ \(clock prop\)} [$path tag] -> corner]} continue
    set time [sta::time_sta_ui [$path arrival]]
    if {![dict exists $found $corner] || $time > [dict get $found $corner]} {
      dict set found $corner $time
    }
  }
  $paths finish
  return $found
}

proc tile_clock_pins {} {
  get_pins -of_objects [get_cells -filter "ref_name == cgra_tile" *] -filter "name == core_clk"
}

# Clock pins of the top's own core_clk registers and latches; clock gates are no sinks.
proc top_clock_pins {} {
  set pins {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {$cell eq "cgra_tile" || [string match ICG* $cell]} continue
    lappend pins $pin
  }
  return $pins
}

# {corner {min mean max}} of the arrivals at the given pins.
proc arrival_spread {pins} {
  set times {}
  foreach pin $pins {
    dict for {corner time} [clock_arrival $pin] {
      dict lappend times $corner $time
    }
  }
  dict map {corner values} $times {
    list [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
      [tcl::mathfunc::max {*}$values]
  }
}

# The tile's own insertion delay, midway between the shortest and longest clock path
# that its Liberty view gives for a rising edge.
proc tile_insertion {lib} {
  set file [open $lib]
  set text [read $file]
  close $file
  foreach side {min max} {
    set pattern [string map [list SIDE $side] {timing_type : SIDE_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.eE]+)"\)}]
    if {![regexp $pattern $text -> value($side)]} {
      error "$lib gives no ${side}_clock_tree_path for the tile's clock pin"
    }
  }
  expr {($value(min) + $value(max)) / 2}
}

proc report_clock_balance {file} {
  set tiles [arrival_spread [tile_clock_pins]]
  set tops [arrival_spread [top_clock_pins]]
  set report [open $file a]
  puts $report [format "%-6s %-22s %8s %8s %8s %8s" corner sinks min mean max spread]
  foreach corner [dict keys $tiles] {
    foreach {label spread} [list "tile clock pins" [dict get $tiles $corner] "top registers" [dict get $tops $corner]] {
      lassign $spread low mean high
      puts $report [format "%-6s %-22s %8.1f %8.1f %8.1f %8.1f" $corner $label $low $mean $high [expr {$high - $low}]]
    }
  }
  close $report
}

proc report_timing_summary {label} {
  foreach corner $::corners {
    puts [format "%s at %s: setup WNS %.1f ps, hold WNS %.1f ps" $label [string toupper $corner] \
      [sta::worst_slack -max -scene $corner] [sta::worst_slack -min -scene $corner]]
  }
}

# STAGE REPORT
# Cell count, setup at SS, hold at both corners, the clock balance and skew, the
# worst paths and the electrical checks.
proc report_backend {file} {
  report_stage [file rootname [file tail $file]]
  set report [open $file a]
  puts $report [format "setup WNS %.1f ps at SS" [sta::worst_slack -max -scene ss]]
  foreach corner $::corners {
    puts $report [format "hold WNS %.1f ps at %s" [sta::worst_slack -min -scene $corner] [string toupper $corner]]
  }
  puts $report ""
  close $report
  report_clock_balance $file
  foreach corner $::corners {
    report_clock_skew -setup -scenes $corner -digits 1 >> $file
    report_clock_skew -hold -scenes $corner -digits 1 >> $file
  }
  report_checks -path_delay max -scenes ss -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $file
  foreach corner $::corners {
    report_checks -path_delay min -scenes $corner -group_path_count 3 -format full_clock_expanded -digits 1 >> $file
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
}
