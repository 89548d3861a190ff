source flow/top/load.tcl
open_top_stage $result_dir/5_scan.odb

set block [ord::get_db_block]

# PLACEMENT GUIDES
source flow/top/guides.tcl

# GLOBAL PLACEMENT
# The placer counts a placement blockage against every region, whatever their
# overlap, and stops at its first step (GPL-0304). The notch holds no rows, so
# its blockage is lifted for global placement and put back at once.
set notch [[lindex [$block getBlockages] 0] getBBox]
set notch_box [list [$notch xMin] [$notch yMin] [$notch xMax] [$notch yMax]]
odb::dbBlockage_destroy [lindex [$block getBlockages] 0]
global_placement -timing_driven -density 0.6 -pad_left 1 -pad_right 1
odb::dbBlockage_create $block {*}$notch_box

# The guides have steered global placement. The legalizer takes regions as
# fences that no other cell may enter, which the repair buffers on guided nets
# must do, so the regions go once the cells are in place.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# SCAN CHAINS
# Chain c runs from scan_in[c] through the four chains of tiles 2c and 2c+1, as the
# netlist joins them, then through the top's own core_clk flops nearest those tiles,
# and the last of them drives the scan_out[c] gate. The flops are cut into eight
# equal pieces along a serpentine from the south edge, and piece c goes to chain c,
# whose tiles are numbered from the south as well. Within a piece the order is a
# nearest-neighbour walk from the last tile's scan output. Chain 8 holds the cfg_clk
# flops. No chain ends on a synchronizer's first stage.
#
# Each tile chain ends in a lockup latch, which hands its bit to the top's first flop
# half a cycle later whatever the skew between the tile and the top's registers, so
# the top adds no latch of its own.
proc scan_flops {clock} {
  set flops {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Walks back from the end point to the nearest flop each time, so the walk
# ends next to it.
proc walk_to {flops end} {
  set left {}
  foreach inst $flops {
    lappend left [list $inst [center $inst]]
  }
  set order {}
  set here $end
  while {[llength $left]} {
    set best 0
    set best_distance [distance $here [lindex $left 0 1]]
    for {set i 1} {$i < [llength $left]} {incr i} {
      set d [distance $here [lindex $left $i 1]]
      if {$d < $best_distance} {
        set best $i
        set best_distance $d
      }
    }
    lassign [lindex $left $best] inst here
    lappend order $inst
    set left [lreplace $left $best $best]
  }
  lreverse $order
}

# A synchronizer's first stage is moved off the end of a piece.
proc end_off_synchronizer {flops} {
  set count 0
  while {[string match *sync*stage1* [[lindex $flops end] getName]]} {
    set flops [linsert [lrange $flops 0 end-1] 0 [lindex $flops end]]
    if {[incr count] > [llength $flops]} {
      error "scan: every flop of a piece is a synchronizer's first stage"
    }
  }
  return $flops
}

proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

set band [ord::microns_to_dbu 20]
set ordered {}
foreach inst [scan_flops core_clk] {
  lassign [center $inst] x y
  set row [expr {$y / $band}]
  lappend ordered [list $row [expr {$row % 2 ? -$x : $x}] $inst]
}
set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $ordered]] { lindex $entry 2 }]

set length [expr {([llength $ordered] + 7) / 8}]
set pieces {}
for {set piece 0} {$piece < 8} {incr piece} {
  lappend pieces [lrange $ordered [expr {$piece * $length}] [expr {($piece + 1) * $length - 1}]]
}

set file [open $report_dir/6_place_scan.rpt w]
for {set chain 0} {$chain < 8} {incr chain} {
  set first_tile [tile_number_inst [expr {2 * $chain}]]
  set last_tile [tile_number_inst [expr {2 * $chain + 1}]]
  set tile_output [$last_tile findITerm "scan_out\[3\]"]
  set pin [$tile_output getBBox]
  set start [list [expr {([$pin xMin] + [$pin xMax]) / 2}] [$pin yMin]]
  set flops [end_off_synchronizer [lreverse [walk_to [lindex $pieces $chain] $start]]]

  set gate_input [[$block findInst scan_out_gate_$chain] findITerm A]
  set previous [$tile_output getNet]
  set end [$gate_input getNet]
  if {$previous eq "NULL" || [llength [$previous getITerms]] != 1 || [$end getName] ne "scan_end_$chain" || [llength [$end getITerms]] != 1} {
    error "chain $chain: [$last_tile getName] scan_out\[3\] or scan_out_gate_$chain is not on the net that the scan stage left"
  }
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set previous [net_of [$inst findITerm QN] scan_top_[$inst getId]]
  }
  $gate_input disconnect
  odb::dbNet_destroy $end
  $gate_input connect $previous

  puts $file [format "chain %d: %s, %s, %4d top flops, first top flop %s, last top flop %s" $chain \
    [$first_tile getName] [$last_tile getName] [llength $flops] [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}

set scan_in_pin [[lindex [[$block findBTerm "scan_in\[8\]"] getBPins] 0] getBBox]
set cfg_flops [scan_flops cfg_clk]
set cfg_flops [lreverse [walk_to $cfg_flops [list [$scan_in_pin xMin] [$scan_in_pin yMax]]]]
set cfg_flops [end_off_synchronizer $cfg_flops]
set previous [[$block findBTerm "scan_in\[8\]"] getNet]
foreach inst $cfg_flops {
  [$inst findITerm SI] connect $previous
  set previous [net_of [$inst findITerm QN] scan_cfg_[$inst getId]]
}
set scan_out [[$block findBTerm "scan_out\[8\]"] getNet]
set port_buffer [[$scan_out getFirstOutput] getInst]
[$port_buffer findITerm A] connect $previous
puts $file [format "chain 8: %4d cfg_clk flops, last %s" [llength $cfg_flops] [[lindex $cfg_flops end] getName]]
close $file

# ELECTRICAL REPAIR
# Repair takes a net under case analysis for a constant and leaves it alone,
# so scan_en, which reaches every scan flop and clock gate, would keep one
# driver for over 3,000 pins. The test ports are freed for repair and set
# again before timing.
set test_ports [get_ports {scan_en test_mode}]
unset_case_analysis $test_ports
estimate_parasitics -placement
buffer_ports -buffer_cell BUFx4_ASAP7_75t_L
repair_design
set_case_analysis 0 $test_ports
detailed_placement
estimate_parasitics -placement
report_stage 6_place_repair_design

# TIMING REPAIR
repair_timing -setup -setup_margin 0 -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_stage 6_place
foreach scene {ss ff} {
  report_checks -scenes $scene -path_delay min_max -format end -group_path_count 5 >> $report_dir/6_place.rpt
}

# THRESHOLD VOLTAGES
set vt_count {L 0 SL 0 R 0}
foreach inst [$block getInsts] {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> vt]} {
    dict incr vt_count $vt
  }
}
set all_cells [tcl::mathop::+ {*}[dict values $vt_count]]
set file [open $report_dir/6_place_vt.rpt w]
dict for {vt count} $vt_count {
  puts $file [format "%-3s %7d %5.1f %%" $vt $count [expr {100.0 * $count / $all_cells}]]
}
close $file
if {[dict get $vt_count R]} {
  error "[dict get $vt_count R] RVT cells placed, which the dont-use list forbids"
}
if {[dict get $vt_count SL] > 0.32 * $all_cells} {
  error "SLVT cells are [dict get $vt_count SL] of $all_cells, over the specification's 32%"
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_dir/6_place.rpt

# CELL MAP FOR THE PICTURE
set units {
  hub {u_sequencer.* u_loader.* u_csr_core.* u_dist_hub.* u_core_reset_sync.*}
  bank {u_dist_group*}
  inbound {gen_in*}
  outbound {u_out_adapter*}
  register_port {u_csr_cfg.* u_cfg_reset_sync.*}
  scan {scan_out_gate_*}
}
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set map [open $report_dir/6_place_cells.txt w]
set die [$block getDieArea]
puts $map [format "die 0 0 %.3f %.3f" [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]
set notch [[lindex [$block getBlockages] 0] getBBox]
puts $map [format "notch %.3f %.3f %.3f %.3f" [expr {[$notch xMin] / $dbu}] [expr {[$notch yMin] / $dbu}] \
  [expr {[$notch xMax] / $dbu}] [expr {[$notch yMax] / $dbu}]]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[$master getName] eq "cgra_tile"} {
    set unit tile
  } elseif {[$master getType] ne "CORE"} {
    set unit tap
  } else {
    set unit other
    dict for {candidate patterns} $units {
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          set unit $candidate
        }
      }
    }
  }
  set box [$inst getBBox]
  puts $map [format "%s %.3f %.3f %.3f %.3f" $unit [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
    [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}
close $map

save_stage $result_dir/6_place.odb
