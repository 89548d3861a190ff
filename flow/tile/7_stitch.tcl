source flow/common/platform.tcl
source $::env(TILE_SETTINGS)
source flow/tile/stage.tcl

set result_dir $::env(RESULT_DIR)
open_stage $result_dir/6_place.odb ss
read_flow_sdc

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# FLOPS BY LOCATION
# The flops are split at their x quantiles into one band for each chain, so that the
# chains have equal length, and each band into an even number of strips. A chain runs
# up the first strip, down the next and so on, so that it starts and ends on the south
# edge, where the scan pins are.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set flops [lsort -integer -index 1 $flops]
set flop_count [llength $flops]

proc split_even {items parts} {
  set count [llength $items]
  set groups {}
  for {set part 0} {$part < $parts} {incr part} {
    lappend groups [lrange $items [expr {$part * $count / $parts}] [expr {($part + 1) * $count / $parts - 1}]]
  }
  return $groups
}

set chains {}
foreach band [split_even $flops $scan_chains] {
  set width [expr {double([lindex $band end 1] - [lindex $band 0 1]) / $dbu}]
  set strips [expr {2 * max(1, round($width / (2 * $scan_strip_width)))}]
  set order {}
  set strip_index 0
  foreach strip [split_even $band $strips] {
    set direction [expr {$strip_index % 2 ? "-decreasing" : "-increasing"}]
    foreach flop [lsort -integer $direction -index 2 $strip] {
      lappend order [lindex $flop 0]
    }
    incr strip_index
  }
  lappend chains $order
}

# STITCH
# SDFH has QN alone, so each flop inverts the chain's data. The lockup latch is clocked
# with the chain's last flop and is transparent while the clock is low, so scan_out
# changes half a period after that flop, and the next tile's first flop can't take it
# at the same edge.
set latch_master [$db findMaster $lockup_latch]
set report [open $result_dir/reports/7_stitch.rpt w]
for {set k 0} {$k < $scan_chains} {incr k} {
  set order [lindex $chains $k]
  set previous [[$block findBTerm "scan_in\[$k\]"] getNet]
  foreach inst $order {
    set pin [$inst findITerm SI]
    $pin disconnect
    $pin connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  set last [lindex $order end]
  set latch [odb::dbInst_create $block $latch_master scan_lockup_$k]
  [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
  [$latch findITerm D] connect $previous
  set latch_net [odb::dbNet_create $block scan_lockup_${k}_q]
  [$latch findITerm Q] connect $latch_net
  lassign [$last getLocation] x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED

  # The RTL drives scan_out low through a buffer, which stays as the port's buffer.
  set port_net [[$block findBTerm "scan_out\[$k\]"] getNet]
  set port_buffer [[$port_net getFirstOutput] getInst]
  set input [$port_buffer findITerm A]
  set tie_net [$input getNet]
  $input disconnect
  $input connect $latch_net
  if {[llength [$tie_net getITerms]] == 1 && ![llength [$tie_net getBTerms]]} {
    set tie [[$tie_net getFirstOutput] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }

  set first [lindex $order 0]
  puts $report [format "chain %d: %d flops from %s to %s, %s at scan_out" $k [llength $order] \
    [$first getName] [$last getName] [expr {[llength $order] % 2 ? "inverted" : "true"}]]
}
global_connect

# PORT BUFFERS
# The scan ports get a buffer at the pin, as every other port has.
for {set k 0} {$k < $scan_chains} {incr k} {
  set box [[lindex [[$block findBTerm "scan_in\[$k\]"] getBPins] 0] getBBox]
  insert_buffer -net "scan_in\[$k\]" -buffer_cell $port_buffer_cell -buffer_name scan_input_$k \
    -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMax] / double($dbu) + 1.0}]]

  set bterm [$block findBTerm "scan_out\[$k\]"]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  [[[$bterm getNet] getFirstOutput] getInst] setLocation [$box xMin] [expr {[$box yMax] + $dbu}]
}

# LEGALIZE
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
global_connect

# CHECK
# Each chain is traced from its scan_in port through buffers and inverters. A flop that
# no chain reaches, or a chain that ends anywhere but its own scan_out, stops the flow.
proc scan_next {net} {
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        return [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        return [list flop $inst]
      } elseif {[string match DLL* $master] && $pin eq "D"} {
        return [list latch $inst]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return {}
}

set broken 0
set on_chain 0
array set seen {}
for {set k 0} {$k < $scan_chains} {incr k} {
  set net [[$block findBTerm "scan_in\[$k\]"] getNet]
  set length 0
  set end ""
  while {1} {
    lassign [scan_next $net] kind object
    if {$kind eq "flop"} {
      if {[info exists seen($object)]} {
        puts "ERROR: chain $k reaches [$object getName] a second time"
        incr broken
        break
      }
      set seen($object) $k
      incr length
      set net [[$object findITerm QN] getNet]
    } elseif {$kind eq "latch"} {
      set net [[$object findITerm Q] getNet]
    } else {
      set end $object
      break
    }
  }
  if {$end ne "scan_out\[$k\]"} {
    puts "ERROR: chain $k ends at '$end' after $length flops"
    incr broken
  }
  incr on_chain $length
}
set missing [expr {$flop_count - $on_chain}]
puts $report "flops $flop_count, on chains $on_chain, broken chains $broken"
close $report
puts [exec cat $result_dir/reports/7_stitch.rpt]
if {$broken || $missing} {
  puts "ERROR: $missing flops are off the chains"
  exit 1
}
save_stage $result_dir/7_stitch.odb
