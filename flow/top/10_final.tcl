source flow/top/load.tcl
source flow/top/backend.tcl
set ::clock_tree_built 1
open_top_stage $result_dir/9_eco.odb

# DATABASE AND VIEWS
# The database and the DEF are written before extraction, which drops the router's
# patches. The netlist leaves out taps and fill, which have no function.
global_connect
check_placement -verbose
save_stage $result_dir/10_final.odb
write_def $result_dir/10_final.def
set fill_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|DECAP|FILLER)} $master] && $master ni $fill_masters} {
    lappend fill_masters $master
  }
}
write_verilog -remove_cells $fill_masters $result_dir/10_final.v

# ABSTRACT
# write_abstract_lef obstructs the whole bounding box. The obstructions are cut to the L,
# so that the notch stays free for the buffer partition, and the M9 straps, where the
# bumps land, join the supply pins.
set block [ord::get_db_block]
set notch [[lindex [$block getBlockages] 0] getBBox]
set die [$block getDieArea]
proc microns {dbu} { format %.3f [ord::dbu_to_microns $dbu] }
set south_part "RECT 0 0 [microns [$die xMax]] [microns [$notch yMin]] ;"
set west_part "RECT 0 [microns [$notch yMin]] [microns [$notch xMin]] [microns [$die yMax]] ;"

write_abstract_lef -bloat_occupied_layers $result_dir/cgra_top.lef.partial
set channel [open $result_dir/cgra_top.lef.partial]
set lef [read $channel]
close $channel
set full_box "RECT  0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]] ;"
set obstructions [regexp -all -- [string map {. \. ( \( ) \)} $full_box] $lef]
if {$obstructions == 0} {
  error "no whole-die obstruction found in the abstract"
}
set lef [string map [list $full_box "$south_part\n     $west_part"] $lef]

foreach net_name {VDD VSS} {
  set rects {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      lappend rects "        RECT [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] ;"
    }
  }
  if {![llength $rects]} {
    error "$net_name has no M9 straps"
  }
  set pin_start "  PIN $net_name\n    DIRECTION INOUT ;\n    USE [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}] ;\n    PORT\n"
  if {[string first $pin_start $lef] < 0} {
    error "no pin $net_name in the abstract"
  }
  set lef [string map [list $pin_start "$pin_start      LAYER M9 ;\n[join $rects \n]\n"] $lef]
  puts "abstract: $net_name gets [llength $rects] M9 straps"
}
puts "abstract: $obstructions obstructions cut to the L"
set channel [open $result_dir/cgra_top.lef w]
puts -nonewline $channel $lef
close $channel
file delete $result_dir/cgra_top.lef.partial

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $result_dir/10_final.spef

# TIMING
# The functional SDC is read as sign-off reads it. Its loads are set after the
# first parasitics, so the SPEF is read again at each corner once it is in.
foreach corner $corners {
  read_spef -corner $corner $result_dir/10_final.spef
}
read_sdc constraints/cgra_top.func.sdc
foreach corner $corners {
  read_spef -corner $corner $result_dir/10_final.spef
}
write_sdc -no_timestamp $result_dir/10_final.sdc
report_timing_summary "extracted"
report_backend $report_dir/10_final.rpt
