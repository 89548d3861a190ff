source flow/common/platform.tcl
suppress_msg 1212

set corner $::env(CORNER)
set out $::env(OUT_DIR)
set failures 0
set start_time [clock seconds]

proc fail {message} {
  puts "FAIL: $message"
  incr ::failures
}

proc path_summary {path_end} {
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  return "from $start to $end"
}

source scripts/flat_design.tcl

# SETUP AT SS
# The totals are taken before the path search, because a later search frees the paths
# that an earlier one returned and OpenSTA then crashes on them. Each slack is the worst
# over every path group, so the bound on the cfg_clk crossing counts too.
if {$corner eq "ss"} {
  set wns [worst_slack -max]
  set tns [total_negative_slack -max]
  set path_ends [find_timing_paths -path_delay max -sort_by_slack]
  if {![llength $path_ends]} {
    fail "no setup path found"
  } else {
    puts [format "setup WNS %.1f ps, TNS %.1f ps" $wns $tns]
    puts "setup worst path [path_summary [lindex $path_ends 0]]"
    if {$wns < 0} {
      fail [format "setup WNS %.1f ps at SS" $wns]
    }
    report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout input_pins} \
      -digits 1 > $out/setup_ss.rpt
  }
}

# HOLD AT FF
if {$corner eq "ff"} {
  set wns [worst_slack -min]
  set tns [total_negative_slack -min]
  set path_ends [find_timing_paths -path_delay min -sort_by_slack]
  if {![llength $path_ends]} {
    fail "no hold path found"
  } else {
    puts [format "hold WNS %.1f ps, TNS %.1f ps" $wns $tns]
    puts "hold worst path [path_summary [lindex $path_ends 0]]"
    if {$wns < 0} {
      fail [format "hold WNS %.1f ps at FF" $wns]
    }
    report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout input_pins} \
      -digits 1 > $out/hold_ff.rpt
  }
}

# PATHS ACROSS TILE PINS
source scripts/tile_model_paths.tcl
report_tile_pin_classes $tiles [expr {$corner eq "ss" ? "max" : "min"}] $out/tile_pins_flat_$corner.rpt

# REGISTER FILE PORTS AT SS
# A read port is timed through the 16 nets that its multiplexer drives into the crossbar
# (crossbar source 4 + port, named source_data[64 + 16 port] and up in the netlist), which
# takes in every path from an entry or from the port's address register to whichever
# register the crossbar feeds. A write port is timed into its own data, address and valid
# registers and the enable of its clock gate, and from those registers into the entries
# and the entries' clock gates. Each search is read out before the next one starts.
proc worst_path {args} {
  set path_end [lindex [find_timing_paths {*}$args -path_delay max -sort_by_slack] 0]
  if {$path_end eq ""} {
    return {}
  }
  return [list [get_property $path_end slack] [path_summary $path_end]]
}

proc judge_port {name worst} {
  if {![llength $worst]} {
    fail "$name: no setup path found"
    return
  }
  lassign $worst slack summary
  puts $::port_report [format "%-6s %10.1f  %s" $name $slack $summary]
  puts [format "register file %s worst setup slack %.1f ps, %s" $name $slack $summary]
  if {$slack < 0} {
    fail [format "%s setup slack %.1f ps at SS" $name $slack]
  }
}

if {$corner eq "ss"} {
  set port_report [open $out/regfile_ports_ss.rpt w]
  puts $port_report [format "%-6s %10s  %s" port "slack ps" "worst path"]

  for {set port 0} {$port < 6} {incr port} {
    set pins {}
    foreach tile $tiles {
      for {set bit 0} {$bit < 16} {incr bit} {
        set net [get_nets -quiet "$tile/source_data\\\[[expr {64 + 16 * $port + $bit}]\\\]"]
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] == 1 && [string match "$tile/u_regfile/*" [get_full_name $driver]]} {
          lappend pins $driver
        }
      }
    }
    if {[llength $pins] == 16 * 16} {
      judge_port read$port [worst_path -through $pins]
    } else {
      fail "read$port: [llength $pins] of 256 read data nets found driven from the register file"
    }
  }

  set entry_pins {}
  set entry_gates 0
  foreach tile $tiles {
    foreach cell [get_cells -quiet "$tile/u_regfile\\/g_entry*"] {
      foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        set input [get_property $pin lib_pin_name]
        if {$input in {D ENA}} {
          lappend entry_pins $pin
        }
        if {$input eq "ENA"} {
          incr entry_gates
        }
      }
    }
  }
  if {!$entry_gates || [llength $entry_pins] != 17 * $entry_gates} {
    fail "[llength $entry_pins] entry inputs for $entry_gates entry clock gates, 17 for each gate expected"
  }

  set write_inputs 23   ;# 16 data, 5 address, 1 valid, 1 clock gate enable
  for {set port 0} {$port < 3} {incr port} {
    set pins {}
    set registers {}
    foreach tile $tiles {
      foreach cell [get_cells -quiet "$tile/u_regfile\\/g_write\\\[$port\\\].*"] {
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
          if {[get_property $pin lib_pin_name] in {D ENA}} {
            lappend pins $pin
          }
          if {[get_property $pin lib_pin_name] eq "D"} {
            lappend registers $cell
          }
        }
      }
    }
    if {[llength $pins] != 16 * $write_inputs || [llength $registers] != 16 * ($write_inputs - 1)} {
      fail "write$port: [llength $pins] of [expr {16 * $write_inputs}] register and gate inputs found"
      continue
    }
    set into_port [worst_path -to $pins]
    set into_entries [worst_path -from $registers -to $entry_pins]
    if {![llength $into_port] || ![llength $into_entries]} {
      fail "write$port: no setup path found into the port registers or into the entries"
      continue
    }
    puts [format "note: write$port %.1f ps into the port registers, %.1f ps into the entries" \
      [lindex $into_port 0] [lindex $into_entries 0]]
    if {[lindex $into_entries 0] < [lindex $into_port 0]} {
      judge_port write$port $into_entries
    } else {
      judge_port write$port $into_port
    }
  }
  close $port_report
}

# SESSION
set status [open /proc/self/status]
regexp {VmHWM:\s+(\d+) kB} [read $status] -> peak
close $status
puts [format "note: %s session %.1f min, peak memory %.1f GB" $corner \
  [expr {([clock seconds] - $start_time) / 60.0}] [expr {$peak / 1048576.0}]]
puts "flat timing $corner session complete, $failures failures"
