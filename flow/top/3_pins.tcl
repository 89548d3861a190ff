source flow/top/load.tcl
open_top_stage $result_dir/2_floorplan.odb

set block [ord::get_db_block]

proc tile_box {x y} {
  [[ord::get_db_block] findInst u_tile_x${x}_y${y}] getBBox
}

# NOTCH EDGES
set notch [[lindex [$block getBlockages] 0] getBBox]
set notch_x [$notch xMin]
set notch_y [$notch yMin]

# STREAM PINS
# The stream ports face the buffer partition across the notch's inner edges,
# which lie inside the die, so place_pin puts each pin at its computed place
# rather than on the die boundary. Each port is centred on the tile whose
# link it serves, and an outbound port on the channel between its two tiles.
# Bits run west to east on the south edge and south to north on the west edge.
set pin_pitch [ord::microns_to_dbu 0.384]
set pin_length [ord::microns_to_dbu 0.24]
set pin_width [ord::microns_to_dbu 0.024]

proc stream_pins {name} {
  set pins {}
  foreach port [get_ports -quiet ${name}_tdata*] {
    lappend pins [get_full_name $port]
  }
  set pins [lsort -dictionary $pins]
  if {[llength $pins] != 64} {
    error "$name: found [llength $pins] tdata bits"
  }
  foreach suffix {tvalid tlast tready} {
    if {[get_ports -quiet ${name}_$suffix] eq ""} {
      error "$name: no port ${name}_$suffix"
    }
    lappend pins ${name}_$suffix
  }
  return $pins
}

proc place_stream_port {name edge center} {
  global pin_pitch pin_length pin_width notch_x notch_y
  set pins [stream_pins $name]
  set start [expr {$center - ([llength $pins] - 1) * $pin_pitch / 2}]
  set i 0
  foreach pin $pins {
    set along [expr {$start + $i * $pin_pitch}]
    if {$edge eq "south"} {
      set along [expr {($along - 12) / 48 * 48 + 12}]
      set location [list [ord::dbu_to_microns $along] [ord::dbu_to_microns [expr {$notch_y - $pin_length / 2}]]]
      place_pin -pin_name $pin -layer M5 -location $location \
        -pin_size [list [ord::dbu_to_microns $pin_width] [ord::dbu_to_microns $pin_length]]
    } else {
      set along [expr {($along - 12) / 48 * 48 + 12}]
      set location [list [ord::dbu_to_microns [expr {$notch_x - $pin_length / 2}]] [ord::dbu_to_microns $along]]
      place_pin -pin_name $pin -layer M4 -location $location \
        -pin_size [list [ord::dbu_to_microns $pin_length] [ord::dbu_to_microns $pin_width]]
    }
    incr i
  }
}

set tile_22 [tile_box 2 2]
set tile_32 [tile_box 3 2]
set tile_13 [tile_box 1 3]
set tile_14 [tile_box 1 4]
place_stream_port axis_in0 south [expr {([$tile_22 xMin] + [$tile_22 xMax]) / 2}]
place_stream_port axis_out0 south [expr {([$tile_22 xMax] + [$tile_32 xMin]) / 2}]
place_stream_port axis_in1 south [expr {([$tile_32 xMin] + [$tile_32 xMax]) / 2}]
place_stream_port axis_in2 west [expr {([$tile_13 yMin] + [$tile_13 yMax]) / 2}]
place_stream_port axis_out1 west [expr {([$tile_13 yMax] + [$tile_14 yMin]) / 2}]
place_stream_port axis_in3 west [expr {([$tile_14 yMin] + [$tile_14 yMax]) / 2}]

# SOUTH EDGE PINS
# The register port, clocks, resets and test pins sit on the south edge under
# the channel that leads north to the hub, between tile columns 1 and 2.
set south_pins {}
foreach port [get_ports {core_clk cfg_clk core_rst_n cfg_rst_n test_mode scan_en scan_in* scan_out* csr_*}] {
  lappend south_pins [get_full_name $port]
}
set channel_center [expr {([[tile_box 1 0] xMax] + [[tile_box 2 0] xMin]) / 2}]
set half_span [ord::microns_to_dbu 45]
set_io_pin_constraint -pin_names $south_pins \
  -region bottom:[ord::dbu_to_microns [expr {$channel_center - $half_span}]]-[ord::dbu_to_microns [expr {$channel_center + $half_span}]]
place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.384

# CHECK
# Every port has a pin, and no pin is on a side that the floorplan does not give it.
set count 0
foreach bterm [$block getBTerms] {
  set bpins [$bterm getBPins]
  if {![llength $bpins] || [[lindex $bpins 0] getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    error "port [$bterm getName] has no placed pin"
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set name [$bterm getName]
  if {[string match axis_* $name]} {
    if {[$box yMax] != $notch_y && [$box xMax] != $notch_x} {
      error "stream pin $name is not on a notch edge"
    }
  } elseif {[$box yMin] != 0} {
    error "pin $name is not on the south edge"
  }
  incr count
}

set file [open $report_dir/3_pins.rpt w]
puts $file "placed pins: $count"
foreach bterm [$block getBTerms] {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  puts $file [format "%-24s %s %9.3f %9.3f" [$bterm getName] [[$box getTechLayer] getName] \
    [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
close $file

save_stage $result_dir/3_pins.odb
