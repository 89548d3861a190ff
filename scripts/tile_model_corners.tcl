source flow/common/platform.tcl
suppress_msg 1212

set corner $::env(CORNER)
set view $::env(VIEW)
set out $::env(OUT_DIR)
set failures 0
set start_time [clock seconds]

proc fail {message} {
  puts "FAIL: $message"
  incr ::failures
}

# DESIGN
# Flat, every tile is its routed netlist and SPEF. Otherwise every tile is its Liberty
# view at the session's corner, as the top's own flow and an SoC see it.
if {$view eq "flat"} {
  source scripts/flat_design.tcl
} else {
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
}

# PATHS ACROSS TILE PINS
source scripts/tile_model_paths.tcl
foreach check $::env(CHECKS) {
  set side [expr {$check eq "setup" ? "max" : "min"}]
  report_tile_pin_classes $tiles $side $out/tile_pins_${view}_${corner}_$check.rpt
}

# SESSION
set status [open /proc/self/status]
regexp {VmHWM:\s+(\d+) kB} [read $status] -> peak
close $status
puts [format "note: %s %s session %.1f min, peak memory %.1f GB" $view $corner \
  [expr {([clock seconds] - $start_time) / 60.0}] [expr {$peak / 1048576.0}]]
puts "tile model corners $view $corner session complete, $failures failures"
