source flow/common/platform.tcl
suppress_msg 1212

set corner $::env(CORNER)
set out $::env(OUT_DIR)
set failures 0

proc fail {message} {
  puts "FAIL: $message"
  incr ::failures
}

# TOP WITH THE TILE MODEL
# As in the top's own flow, every tile is its Liberty view at the session's corner.
foreach file [liberty_files $corner $place_vts] {
  read_liberty $file
}
read_liberty $::env(TILE_LIB)
read_verilog $::env(TOP_NETLIST)
link_design cgra_top

set tiles [lsort [lmap tile [get_cells -filter "ref_name == cgra_tile" *] {get_full_name $tile}]]
if {[llength $tiles] != 16} {
  fail "[llength $tiles] instances of cgra_tile in the top netlist, 16 expected"
}
if {[get_lib_cells -quiet */cgra_tile] eq ""} {
  fail "cgra_tile is not linked from its Liberty view"
}

read_spef $::env(TOP_SPEF)
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# PATHS ACROSS TILE PINS
source scripts/tile_model_paths.tcl
set side [expr {$corner eq "ss" ? "max" : "min"}]
report_tile_pin_classes $tiles $side $out/tile_pins_model_$corner.rpt

puts "tile model $corner session complete, $failures failures"
