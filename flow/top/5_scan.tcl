source flow/top/load.tcl
open_top_stage $result_dir/4_pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# SCAN FLOPS
# Every DFFHQN becomes the SDFH of the same drive, with its scan enable on
# scan_en. The reset synchronizers stay plain flops, since test_mode routes
# the reset pins around them. Scan inputs are stitched after global placement.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x[0-9])_ASAP7_75t_(\w+)$} $master_name -> drive vt]} continue
  set name [$inst getName]
  if {[string match *reset_sync.* $name]} {
    lappend kept $name
    continue
  }
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFH${drive}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
global_connect

set file [open $report_dir/5_scan.rpt w]
puts $file "scan flops: $swapped"
puts $file "plain flops kept: [llength $kept]"
foreach name [lsort $kept] {
  puts $file "  $name"
}
close $file

if {[llength $kept] != 4} {
  error "expected the two flops of each of the two reset synchronizers, kept [llength $kept]"
}

# SCAN PORTS
# scan_in[c] stays on tile 2c exactly as the netlist has it. The scan output of tile
# 2c+1 and the gate ahead of the scan_out[c] port buffer get nets of their own now,
# and the chain's top flops join them once they are placed. Left apart until then,
# neither net is buffered by repair in global placement.
proc port_buffer {chain} {
  set driver [[[[ord::get_db_block] findBTerm "scan_out\[$chain\]"] getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    error "scan_out\[$chain\] has no port buffer"
  }
  [$driver getInst] findITerm A
}

# A chain's last flop is a functional register, and the netlist ties scan_out low.
# An AND with test_mode holds scan_out[c] low outside test, so the port carries no
# functional path, and passes the chain in test.
set scan_out_gate_master [$db findMaster AND2x2_ASAP7_75t_L]
set test_mode [[$block findBTerm test_mode] getNet]

for {set chain 0} {$chain < 8} {incr chain} {
  set first_tile [tile_number_inst [expr {2 * $chain}]]
  if {[[$first_tile findITerm "scan_in\[0\]"] getNet] ne [[$block findBTerm "scan_in\[$chain\]"] getNet]} {
    error "scan_in\[$chain\] does not reach [$first_tile getName] as the netlist should"
  }

  set tile_output [[tile_number_inst [expr {2 * $chain + 1}]] findITerm "scan_out\[3\]"]
  if {[$tile_output getNet] eq "NULL"} {
    $tile_output connect [odb::dbNet_create $block scan_tail_$chain]
  }
  set buffer_input [port_buffer $chain]
  $buffer_input disconnect
  set gate [odb::dbInst_create $block $scan_out_gate_master scan_out_gate_$chain]
  [$gate findITerm A] connect [odb::dbNet_create $block scan_end_$chain]
  [$gate findITerm B] connect $test_mode
  [$gate findITerm Y] connect [odb::dbNet_create $block scan_out_gated_$chain]
  $buffer_input connect [[$gate findITerm Y] getNet]
}
[port_buffer 8] disconnect

save_stage $result_dir/5_scan.odb
