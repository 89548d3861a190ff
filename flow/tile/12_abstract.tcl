source flow/common/platform.tcl
source $::env(TILE_SETTINGS)

set result_dir $::env(RESULT_DIR)
set corner $::env(CORNER)
set abstract_dir $result_dir/abstract
file mkdir $abstract_dir

# CONSTRAINTS
# The model is timed from the clock pin itself, since the top's tree drives it: the
# functional SDC is copied without the clock's driving cell.
set source [open $::env(FUNC_SDC)]
set text [read $source]
close $source
set clock_driver "set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y \[get_ports $clock_port\]\n"
set start [string first $clock_driver $text]
if {$start < 0} {
  puts "ERROR: $::env(FUNC_SDC) has no driving cell line for $clock_port"
  exit 1
}
set model_sdc $abstract_dir/cgra_tile.model.sdc
set target [open $model_sdc w]
puts -nonewline $target [string replace $text $start [expr {$start + [string length $clock_driver] - 1}]]
close $target

# One corner in each session, so that no view takes another corner's delays. The loads
# of the SDC are set after the first parasitics, so the SPEF is read again once it is in.
read_platform_libs $corner $place_vts
read_db $result_dir/11_final.odb
read_spef $result_dir/11_final.spef
set ::clock_tree_built 1
read_sdc $model_sdc
read_spef $result_dir/11_final.spef

# VIEWS
write_timing_model -library_name cgra_tile_$corner -cell_name cgra_tile $abstract_dir/cgra_tile_$corner.lib.partial
file rename -force $abstract_dir/cgra_tile_$corner.lib.partial $abstract_dir/cgra_tile_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $abstract_dir/cgra_tile.lef.partial
  file rename -force $abstract_dir/cgra_tile.lef.partial $abstract_dir/cgra_tile.lef
}
