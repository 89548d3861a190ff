source flow/common/platform.tcl
source $::env(TILE_SETTINGS)

set result_dir $::env(RESULT_DIR)
open_stage $result_dir/4_pdn.odb ss

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  puts "ERROR: no scan_en net"
  exit 1
}

# SCAN FLOPS
# Each DFFHQN is replaced by the SDFH of the same drive and Vt, which has the same D, CLK
# and QN plus SE and SI. dbInst swapMaster needs equal pin lists, so the instance is
# rebuilt under its own name. SI is looped to the flop's own QN, which loads every QN as a
# chain link will, until the chains are stitched by location after global placement.
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQN(x[0-9])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
    continue
  }
  set twin [$db findMaster SDFH${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_enable
  [$scan findITerm SI] connect [dict get $nets QN]
  incr swapped
}
global_connect

# CHECK
set plain 0
set scan_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master]} {
    puts "ERROR: [$inst getName] ($master) has no scan twin"
    incr plain
  } elseif {[string match SDFH* $master]} {
    incr scan_flops
  }
}
set report [open $result_dir/reports/5_scan.rpt w]
puts $report "scan flops $scan_flops, swapped $swapped, flops without scan $plain"
close $report
puts "scan flops $scan_flops, swapped $swapped, flops without scan $plain"
if {$plain || !$swapped} {
  exit 1
}
save_stage $result_dir/5_scan.odb
