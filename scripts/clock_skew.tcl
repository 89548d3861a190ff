source flow/common/platform.tcl
suppress_msg 1212

set level $::env(LEVEL)
set corner ss
set figures [open $::env(OUT_DIR)/$level.txt w]
set failures 0

proc fail {message} {
  puts "FAIL: $message"
  incr ::failures
}

# Late rise arrival of the clock at each pin, in ps. A pin that the clock never reaches
# fails the run rather than dropping out of the spread.
proc arrivals {pins} {
  set times {}
  foreach pin $pins {
    set time [get_property $pin arrival_max_rise]
    if {![string is double -strict $time] || abs($time) > 1e6} {
      fail "no clock arrival at [get_full_name $pin]"
      continue
    }
    lappend times $time
  }
  return $times
}

proc spread_line {label times} {
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [format "%-34s %6d %8.1f %8.1f %8.1f %8.1f" $label [llength $times] $low $high $mean [expr {$high - $low}]]
}

set header [format "%-34s %6s %8s %8s %8s %8s" "$level clock pins" count min max mean spread]

# TILE ALONE
if {$level eq "tile"} {
  foreach file [liberty_files $corner $place_vts] {
    read_liberty $file
  }
  read_verilog $::env(TILE_NETLIST)
  link_design cgra_tile
  read_spef $::env(TILE_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(TILE_SDC)
  read_spef $::env(TILE_SPEF)
  set_propagated_clock [all_clocks]

  puts $figures $header
  set times [arrivals [all_registers -edge_triggered -clock_pins]]
  if {[llength $times]} {
    puts $figures [spread_line "core_clk flops" $times]
  } else {
    fail "no flop clock pins in the tile"
  }
}

# TOP WITH THE TILE'S MODEL
# The tiles are linked from the tile's own Liberty model here, as the top's flow sees
# them, so that each tile clock pin is a leaf pin with an arrival of its own.
if {$level eq "top"} {
  foreach file [liberty_files $corner $place_vts] {
    read_liberty $file
  }
  read_liberty $::env(TILE_LIB)
  read_verilog $::env(TOP_NETLIST)
  link_design cgra_top
  read_spef $::env(TOP_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(TOP_SDC)
  read_spef $::env(TOP_SPEF)
  set_propagated_clock [all_clocks]

  puts $figures $header
  foreach clock {core_clk cfg_clk} {
    set pins {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
      if {[get_name [[$pin instance] cell]] ne "cgra_tile"} {
        lappend pins $pin
      }
    }
    set times [arrivals $pins]
    if {[llength $times]} {
      puts $figures [spread_line "$clock flops of the top" $times]
    } else {
      fail "no $clock flops in the top"
    }
  }

  set pins [lmap tile [get_cells -filter "ref_name == cgra_tile" *] {
    get_pins [get_full_name $tile]/core_clk
  }]
  set times [arrivals $pins]
  if {[llength $times] == 16} {
    puts $figures [spread_line "core_clk tile clock pins" $times]
  } else {
    fail "[llength $times] of 16 tile clock pins have an arrival"
  }
}

# FLAT
if {$level eq "flat"} {
  source scripts/flat_design.tcl

  puts $figures [format "%-34s %6s %8s %8s %8s %8s" "tile flops, flat" count min max mean spread]
  set all_times {}
  set means {}
  set tile_pins {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    set tile [lindex [split $name /] 0]
    dict lappend tile_pins $tile $pin
  }
  foreach tile $tiles {
    if {![dict exists $tile_pins $tile]} {
      fail "no flop clock pins found in $tile"
      continue
    }
    set times [arrivals [dict get $tile_pins $tile]]
    puts $figures [spread_line $tile $times]
    lappend all_times {*}$times
    lappend means [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  if {[llength $means] == 16} {
    puts $figures [spread_line "all 16 tiles" $all_times]
    puts $figures [spread_line "tile means" $means]
  }
}

close $figures
puts "clock skew $level session complete, $failures failures"
