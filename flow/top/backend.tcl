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

# UNITS
# The top's own logic by unit, as its clock branches and reports group it.
set units {
  inbound0 {gen_in[0].}
  inbound1 {gen_in[1].}
  inbound2 {gen_in[2].}
  inbound3 {gen_in[3].}
  outbound0 {u_out_adapter0.}
  outbound1 {u_out_adapter1.}
  hub {u_sequencer. u_loader. u_csr_core. u_dist_hub. u_core_reset_sync.}
  group0 {u_dist_group0.}
  group1 {u_dist_group1.}
  group2 {u_dist_group2.}
  group3 {u_dist_group3.}
  group4 {u_dist_group4.}
}

# ODB escapes the brackets in instance names and the timer does not.
proc unit_of {name} {
  set name [string map {\\ {}} $name]
  dict for {unit prefixes} $::units {
    foreach prefix $prefixes {
      if {[string first $prefix $name] == 0} {
        return $unit
      }
    }
  }
  error "clock sink $name belongs to no unit of the top"
}

# TILE PIN HOLD MARGIN
# Hold across a tile pin is timed here with the tile's Liberty view. Routing and
# extraction took up to 11 ps of it, and flat timing across the hierarchy read up to
# 12 ps less again, so repair works to 25 ps more hold uncertainty on the tile clock
# pins and on the clock pins of the top registers that capture a tile output. A
# pin's uncertainty replaces the clock's, so the SDC's setup uncertainty is set on
# those pins as well, and both are taken off after the repair.
proc tile_margin_pins {} {
  set tiles [get_cells -filter "ref_name == cgra_tile" *]
  set pins [get_pins -of_objects $tiles -filter "name == core_clk"]
  set outputs [get_pins -of_objects $tiles -filter "direction == output"]
  foreach end [get_fanout -from $outputs -endpoints_only -flat] {
    if {[get_property $end is_port]} continue
    set cell [get_cells -of_objects $end]
    if {[get_property $cell ref_name] eq "cgra_tile"} continue
    lappend pins {*}[get_pins -of_objects $cell -filter "name == CLK"]
  }
  return [lsort -unique $pins]
}

proc repair_timing_with_tile_margin {args} {
  set pins [tile_margin_pins]
  set_clock_uncertainty -setup 35 $pins
  set_clock_uncertainty -hold 35 $pins
  repair_timing {*}$args
  unset_clock_uncertainty -setup -hold $pins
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

# Registers on port paths as sign-off takes them in functional mode: the end of a
# path from an input and the start of a path to an output.
proc port_register_pins {} {
  set inputs [lmap port [all_inputs -no_clocks] {
    expr {[get_full_name $port] in {scan_en test_mode} ? [continue] : $port}
  }]
  set cells {}
  foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat -trace_arcs enabled] \
                 [get_fanin -to [all_outputs] -startpoints_only -flat -trace_arcs enabled]] {
    if {![get_property $pin is_port]} {
      dict set cells [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  lmap pin [top_clock_pins] {
    expr {[dict exists $cells [get_full_name [get_cells -of_objects $pin]]] ? $pin : [continue]}
  }
}

# Each unit's port registers against the mean arrival of all the top's registers,
# which sign-off holds to 5% of the period.
proc report_port_skew {file} {
  set limit [expr {0.05 * 1176}]
  set ports [port_register_pins]
  set arrivals {}
  foreach pin [top_clock_pins] {
    dict for {corner time} [clock_arrival $pin] {
      dict set arrivals $corner $pin $time
    }
  }
  set report [open $file a]
  puts $report [format "\n%-6s %-10s %6s %8s %8s %8s %5s" corner unit ports min max offset over]
  foreach corner $::corners {
    set times [dict get $arrivals $corner]
    set mean [expr {[tcl::mathop::+ {*}[dict values $times]] / [dict size $times]}]
    set by_unit {}
    foreach pin $ports {
      dict lappend by_unit [unit_of [get_full_name [get_cells -of_objects $pin]]] [dict get $times $pin]
    }
    set worst 0
    foreach unit [dict keys $::units] {
      if {![dict exists $by_unit $unit]} continue
      set values [dict get $by_unit $unit]
      set offsets [lmap value $values { expr {abs($value - $mean)} }]
      set offset [tcl::mathfunc::max {*}$offsets]
      set worst [expr {max($worst, $offset)}]
      puts $report [format "%-6s %-10s %6d %8.1f %8.1f %8.1f %5d" $corner $unit [llength $values] \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $offset \
        [llength [lmap value $offsets { expr {$value > $limit ? 1 : [continue]} }]]]
    }
    puts $report [format "%-6s port-register skew %.1f ps from the mean of %.1f ps, at most %.1f ps" \
      $corner $worst $mean $limit]
  }
  close $report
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
  set tiles [get_cells -filter "ref_name == cgra_tile" *]
  foreach corner $::corners {
    set worst {}
    foreach side {-to -from} direction {input output} {
      set slacks [lmap path [find_timing_paths $side [get_pins -of_objects $tiles -filter "direction == $direction"] \
        -path_delay min -scenes $corner] { get_property $path slack }]
      lappend worst [tcl::mathfunc::min {*}$slacks]
    }
    puts $report [format "hold WNS %.1f ps into tile pins and %.1f ps out of them at %s" {*}$worst [string toupper $corner]]
  }
  puts $report ""
  close $report
  report_clock_balance $file
  report_port_skew $file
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
