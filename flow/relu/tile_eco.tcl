source flow/common/platform.tcl
source $::env(TILE_SETTINGS)
source flow/tile/stage.tcl
source flow/tile/eco_route.tcl

set result_dir $::env(RESULT_DIR)
set start_dir $::env(START_DIR)
set corners {ss tt ff}
set hold_target_ps $hold_margin_ps
open_stage $start_dir/11_final.odb $corners
set ::clock_tree_built 1

set block [ord::get_db_block]
set db [ord::get_db]

# PARASITICS
# The SDC sets port loads only once parasitics exist, so the SPEF is read again after it.
proc read_extracted {} {
  foreach corner $::corners {
    read_spef -corner $corner $::start_dir/11_final.spef
  }
}
read_flow_sdc
read_extracted
read_flow_sdc
read_extracted

proc worst_path_slack {corner delay {to {}}} {
  set args [list -path_delay $delay -scenes $corner -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
  if {[llength $to]} {
    lappend args -to $to
  }
  set path_ends [find_timing_paths {*}$args]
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

# QUERIES
proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  return $net
}

proc is_buffer {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

# The net that a chain of buffers starts from.
proc net_root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      return $net
    }
    set net [pin_net [$driver getInst] A]
  }
}

# A flop's synchronous reset is a NOR2 of the reset and its inverted data, reached from D
# through buffers. The reset input is the one that doesn't come from the data.
proc reset_net {flop data_net} {
  set gate [[net_root [pin_net $flop D]] getFirstOutput]
  set gate_inst [$gate getInst]
  if {![string match NOR2* [[$gate_inst getMaster] getName]]} {
    error "[$flop getName]/D is not driven by a NOR2 but by [[$gate_inst getMaster] getName]"
  }
  set data_root [net_root $data_net]
  set found {}
  foreach pin {A B} {
    set net [pin_net $gate_inst $pin]
    if {[net_root $net] ne $data_root} {
      lappend found $net
    }
  }
  if {[llength $found] != 1} {
    error "no single reset input on [$gate_inst getName]"
  }
  return [lindex $found 0]
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "net $name exists"
  }
  return $net
}

proc new_cell {master name near pins} {
  set cell [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  if {$cell eq "NULL"} {
    error "can't create $name ($master)"
  }
  dict for {pin net} $pins {
    [$cell findITerm $pin] connect $net
  }
  lassign [$near getLocation] x y
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  lappend ::new_cells $cell
  return $cell
}

set shadow_sibling [find_inst {u_context.shadow_saturate_byte$_SDFF_PP0_}]
set active_sibling [find_inst {u_context.shifter_saturate_byte$_SDFF_PP0_}]
set operand_sibling [find_inst {u_shifter.saturate_byte_reg$_SDFF_PP0_}]
set operand_sign [find_inst {u_shifter.operand_reg\[31\]$_SDFF_PP0_}]
set wdata_sibling [find_inst {cfg_wdata_reg\[21\]$_DFF_P_}]
set wdata_bit [find_inst {cfg_wdata_reg\[23\]$_DFF_P_}]
set result_flops {}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend result_flops [find_inst "u_shifter.result\\\[$bit\\\]\$_SDFF_PP0_"]
}

set shadow_reset [reset_net $shadow_sibling [pin_net $wdata_sibling QN]]
set active_reset [reset_net $active_sibling [pin_net $shadow_sibling QN]]
set operand_reset [reset_net $operand_sibling [pin_net $active_sibling QN]]

set endpoints_before [lmap flop $result_flops {$flop getName}]
eco_snapshot
set lines [list [slack_line "released"]]
set result_pins [lmap flop $result_flops {get_pins -of_objects [get_cells [$flop getName]] -filter "name == D"}]
lappend lines [format "result D pins before the change: SS setup %.1f, FF hold %.1f" \
  [worst_path_slack ss max $result_pins] [worst_path_slack ff min $result_pins]]
eco_start_route

# RELU REGISTERS
# Each register sits beside its SAT8 twin, on the same gated clock leaf and scan enable,
# with the same synchronous reset: a NOR2 of the reset and the inverted data.
set new_cells {}
set shadow_qn [new_net relu_shadow_qn]
set active_qn [new_net relu_active_qn]
set operand_qn [new_net relu_operand_qn]
set shadow_d [new_net relu_shadow_d]
set active_d [new_net relu_active_d]
set operand_d [new_net relu_operand_d]

set shadow_flop [new_cell [[$shadow_sibling getMaster] getName] {u_context.shadow_relu$_SDFF_PP0_} $shadow_sibling \
  [dict create CLK [pin_net $shadow_sibling CLK] SE [pin_net $shadow_sibling SE] D $shadow_d QN $shadow_qn]]
new_cell NOR2x1_ASAP7_75t_L relu_shadow_reset $shadow_sibling \
  [dict create A $shadow_reset B [pin_net $wdata_bit QN] Y $shadow_d]

set active_flop [new_cell [[$active_sibling getMaster] getName] {u_context.shifter_relu$_SDFF_PP0_} $active_sibling \
  [dict create CLK [pin_net $active_sibling CLK] SE [pin_net $active_sibling SE] D $active_d QN $active_qn]]
new_cell NOR2x1_ASAP7_75t_L relu_active_reset $active_sibling \
  [dict create A $active_reset B $shadow_qn Y $active_d]

set operand_flop [new_cell [[$operand_sibling getMaster] getName] {u_shifter.relu_reg$_SDFF_PP0_} $operand_sibling \
  [dict create CLK [pin_net $operand_sibling CLK] SE [pin_net $operand_sibling SE] D $operand_d QN $operand_qn]]
new_cell NOR2x1_ASAP7_75t_L relu_operand_reset $operand_sibling \
  [dict create A $operand_reset B $active_qn Y $operand_d]

# CLAMP
# keep = ~(relu & operand sign) from the two registers' QN, so the clamp is settled early
# in the cycle and each result bit's D only gains an AND2.
set keep [new_net relu_keep]
new_cell OR2x2_ASAP7_75t_L relu_keep_gate $operand_flop \
  [dict create A $operand_qn B [pin_net $operand_sign QN] Y $keep]
set bit 0
foreach flop $result_flops {
  set data [pin_net $flop D]
  set clamped [new_net relu_result_d_$bit]
  [$flop findITerm D] disconnect
  [$flop findITerm D] connect $clamped
  new_cell AND2x2_ASAP7_75t_L relu_result_gate_$bit $flop [dict create A $data B $keep Y $clamped]
  incr bit
}

# SCAN
# Each new register joins the chain right after its SAT8 twin. The twin's successor, found
# through any hold buffers, now takes the new register's QN, and the new register's SI the
# net that the successor had.
proc chain_successor {net} {
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {([string match SDFH* $master] && $pin eq "SI") || ([string match DLL* $master] && $pin eq "D")} {
        return $iterm
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        lappend pending [pin_net $inst Y]
      }
    }
  }
  error "no chain successor from [$net getName]"
}

foreach {flop sibling} [list $shadow_flop $shadow_sibling $active_flop $active_sibling $operand_flop $operand_sibling] {
  set successor [chain_successor [pin_net $sibling QN]]
  set link [$successor getNet]
  $successor disconnect
  $successor connect [pin_net $flop QN]
  [$flop findITerm SI] connect $link
}
global_connect

# Only the new cells move, the rest are locked while they are legalized.
set locked {}
foreach inst [$block getInsts] {
  if {$inst ni $new_cells && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
lappend lines [slack_line "with the clamp"]
lappend lines [format "result D pins with the clamp: SS setup %.1f, FF hold %.1f" \
  [worst_path_slack ss max $result_pins] [worst_path_slack ff min $result_pins]]

# REPAIR
# Slew and hold with the flow's margins, then setup on what the change made worse.
repair_design -slew_margin 5 -cap_margin 5
repair_timing -hold -hold_margin $hold_target_ps -setup_margin 0
repair_timing -setup -setup_margin $setup_margin_ps -skip_pin_swap
lappend lines [slack_line "after repair"]

lassign [eco_finish_route $result_dir/reports/12_eco_drc.rpt] rerouted violations

# CHAINS
# Each chain is traced again from its scan_in port, and the stitching report is written
# anew with the lengths that the scan shift check reads.
set report [open $result_dir/reports/12_eco_stitch.rpt w]
set total 0
for {set k 0} {$k < $scan_chains} {incr k} {
  set net [[$block findBTerm "scan_in\[$k\]"] getNet]
  set count 0
  set first {}
  set last {}
  while {1} {
    set iterm [chain_successor $net]
    set inst [$iterm getInst]
    if {[string match DLL* [[$inst getMaster] getName]]} {
      break
    }
    if {$first eq {}} {
      set first [$inst getName]
    }
    set last [$inst getName]
    incr count
    set net [pin_net $inst QN]
  }
  incr total $count
  puts $report [format "chain %d: %d flops from %s to %s, %s at scan_out" $k $count $first $last \
    [expr {$count % 2 ? "inverted" : "true"}]]
}
set flops [llength [lsearch -all -inline [lmap inst [$block getInsts] {[$inst getMaster] getName}] SDFH*]]
puts $report "flops $flops, on chains $total"
close $report
if {$total != $flops} {
  error "$flops flops but $total on chains"
}

# REPORT
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match *FILLER* [[$inst getMaster] getName]] || [string match *DECAP* [[$inst getMaster] getName]]} {
    continue
  }
  if {![dict exists $::eco_cells_before $name]} {
    incr added
  } elseif {[dict get $::eco_cells_before $name] ne [list [$inst getLocation] [$inst getOrient]]} {
    incr moved
  }
}
set file [open $result_dir/reports/12_eco.rpt w]
puts $file [join $lines \n]
puts $file "cells added: $added (the change [llength $new_cells], repair [expr {$added - [llength $new_cells]}])"
puts $file "start cells moved: $moved"
puts $file "nets routed again: $rerouted"
puts $file "router violations $violations"
close $file
puts [exec cat $result_dir/reports/12_eco.rpt]
save_stage $result_dir/12_eco.odb
