source flow/common/platform.tcl
suppress_msg 1212

set corner $::env(CORNER)
set out $::env(OUT_DIR)
set failures 0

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

# ANNOTATION
# OpenSTA annotates a net that crosses a tile pin from one side only, although both SPEF
# files hold it, and times the other side's wire as zero. Such a net shows up as a partly
# annotated driver and fails the check, because the slacks below would leave its wire out.
# Drivers with no load, such as the clock tree's dummy loads, have no parasitics at all.
set annotation_file $out/annotation_$corner.rpt
report_parasitic_annotation -report_unannotated > $annotation_file
set channel [open $annotation_file]
set annotation [read $channel]
close $channel
if {![regexp {Found (\d+) unannotated drivers.*Found (\d+) partially unannotated drivers} $annotation -> none partly]} {
  fail "no annotation counts in $annotation_file"
} elseif {$partly > 0} {
  fail "$partly drivers are only partly annotated, listed in $annotation_file"
}
if {[info exists none]} {
  puts "note: $none drivers without parasitics, listed in $annotation_file"
}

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

# REGISTER FILE PORTS AT SS
# A read port is timed through the 16 nets that its multiplexer drives into the crossbar
# (crossbar source 4 + port, named source_data[64 + 16 port] and up in the netlist), which
# takes in every path from an entry or from the port's address register to whichever
# register the crossbar feeds. A write port is timed into its own data, address and valid
# registers and the enable of its clock gate.
proc judge_port {name path_ends} {
  set path_end [lindex $path_ends 0]
  if {$path_end eq ""} {
    fail "$name: no setup path found"
    return
  }
  set slack [get_property $path_end slack]
  puts $::port_report [format "%-6s %10.1f  %s" $name $slack [path_summary $path_end]]
  puts [format "register file %s worst setup slack %.1f ps" $name $slack]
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
      judge_port read$port [find_timing_paths -through $pins -path_delay max -sort_by_slack]
    } else {
      fail "read$port: [llength $pins] of 256 read data nets found driven from the register file"
    }
  }

  set write_inputs 23   ;# 16 data, 5 address, 1 valid, 1 clock gate enable
  for {set port 0} {$port < 3} {incr port} {
    set pins {}
    foreach tile $tiles {
      foreach cell [get_cells -quiet "$tile/u_regfile\\/g_write\\\[$port\\\].*"] {
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
          if {[get_property $pin lib_pin_name] in {D ENA}} {
            lappend pins $pin
          }
        }
      }
    }
    if {[llength $pins] == 16 * $write_inputs} {
      judge_port write$port [find_timing_paths -to $pins -path_delay max -sort_by_slack]
    } else {
      fail "write$port: [llength $pins] of [expr {16 * $write_inputs}] register and gate inputs found"
    }
  }
  close $port_report
}

puts "flat timing $corner session complete, $failures failures"
