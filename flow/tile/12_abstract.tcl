source flow/common/platform.tcl
source $::env(TILE_SETTINGS)

set result_dir $::env(RESULT_DIR)
set corner $::env(CORNER)
set abstract_dir $result_dir/abstract
file mkdir $abstract_dir

# CONSTRAINTS
# The model is timed from the clock pin itself, since the top's tree drives it, so the
# functional SDC is copied without the clock's driving cell. scan_en is left free, so
# that the model also has the shift arcs from scan_in and scan_en that the top's shift
# mode times.
set source [open $::env(FUNC_SDC)]
set text [read $source]
close $source
set model_text $text
foreach line [list \
    "set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y \[get_ports $clock_port\]\n" \
    "set_case_analysis 0 \[get_ports scan_en\]\n"] {
  set start [string first $line $model_text]
  if {$start < 0} {
    puts "ERROR: $::env(FUNC_SDC) has no line [string trim $line]"
    exit 1
  }
  set model_text [string replace $model_text $start [expr {$start + [string length $line] - 1}]]
}
set model_sdc $abstract_dir/cgra_tile.model.sdc
set target [open $model_sdc w]
puts -nonewline $target $model_text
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
