# LIBRARIES AND NETLISTS
foreach file [liberty_files $corner $place_vts] {
  read_liberty $file
}
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design cgra_top

set tiles [lsort [lmap tile [get_cells -filter "ref_name == cgra_tile" *] {get_full_name $tile}]]
if {[llength $tiles] != 16} {
  fail "[llength $tiles] instances of cgra_tile in the top netlist, 16 expected"
}
if {[get_lib_cells -quiet */cgra_tile] ne ""} {
  fail "cgra_tile is linked from a Liberty model instead of its netlist"
}

# PARASITICS
read_spef $::env(TOP_SPEF)
foreach tile $tiles {
  read_spef -path $tile $::env(TILE_SPEF)
}

# CONSTRAINTS
# The SDC sets port loads after it has measured the clock arrival, and OpenSTA times a
# load set that late only once the nets' SPEF is read again, so the top's SPEF is read twice.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
read_spef $::env(TOP_SPEF)
set_propagated_clock [all_clocks]
