source flow/common/platform.tcl
source $::env(TILE_SETTINGS)

set result_dir $::env(RESULT_DIR)
open_stage $result_dir/2_floorplan.odb ss

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

proc track_offset {layer direction} {
  set grid [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  if {$direction eq "x"} {
    return [expr {double([lindex [$grid getGridX] 0]) / $dbu}]
  }
  return [expr {double([lindex [$grid getGridY] 0]) / $dbu}]
}

proc snap {value offset pitch} {
  return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

proc bus_bits {port width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$port\[$bit\]"
  }
  return $bits
}

proc link_bits {direction way} {
  return [concat [bus_bits link_${direction}_${way}_data 16] link_${direction}_${way}_valid]
}

set placed {}
proc put_pin {name layer x y} {
  global pin_length placed
  set width [expr {[[[[ord::get_db] getTech] findLayer $layer] getWidth] / 1000.0}]
  if {$layer eq $::pin_layer_north_south} {
    set size [list $width $pin_length]
  } else {
    set size [list $pin_length $width]
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary -placed_status
  lappend placed $name
}

# Lays out a row of pins from a start coordinate on one edge.
proc put_row {names layer edge start pitch} {
  global die_width die_height
  set position $start
  foreach name $names {
    switch $edge {
      north { put_pin $name $layer $position $die_height }
      south { put_pin $name $layer $position 0 }
      east  { put_pin $name $layer $die_width $position }
      west  { put_pin $name $layer 0 $position }
    }
    set position [expr {$position + $pitch}]
  }
  return $position
}

# NORTH AND SOUTH LINKS
# The north output group sits exactly above the south input group of the same tile, so
# that the next tile's south input pins face this tile's north output pins across the channel.
set layer $pin_layer_north_south
set pitch $pin_pitch_north_south
set offset [track_offset $layer x]
set group_span [expr {17 * $pitch}]
set link_span [expr {2 * $group_span + $link_gap}]
set link_start [snap [expr {($die_width - $link_span) / 2}] $offset [expr {$pitch / 4}]]
set second_start [snap [expr {$link_start + $group_span + $link_gap}] $offset [expr {$pitch / 4}]]
put_row [link_bits n out] $layer north $link_start $pitch
put_row [link_bits s in] $layer south $link_start $pitch
put_row [link_bits n in] $layer north $second_start $pitch
set south_link_end [put_row [link_bits s out] $layer south $second_start $pitch]

# EAST AND WEST LINKS
set layer $pin_layer_east_west
set pitch $pin_pitch_east_west
set offset [track_offset $layer y]
set group_span [expr {17 * $pitch}]
set link_span [expr {2 * $group_span + $link_gap}]
set link_start [snap [expr {($die_height - $link_span) / 2}] $offset [expr {$pitch / 3}]]
set second_start [snap [expr {$link_start + $group_span + $link_gap}] $offset [expr {$pitch / 3}]]
put_row [link_bits e out] $layer east $link_start $pitch
put_row [link_bits w in] $layer west $link_start $pitch
put_row [link_bits e in] $layer east $second_start $pitch
put_row [link_bits w out] $layer west $second_start $pitch

# CLOCK, CONTROL AND TEST
# The clock pin keeps one offset from the south link group, so it lies at the same place on
# every tile. Control pins continue west of it and test pins east of the links.
set layer $pin_layer_north_south
set pitch $pin_pitch_north_south
set offset [track_offset $layer x]
set south_link_start [snap [expr {($die_width - 2 * 17 * $pitch - $link_gap) / 2}] $offset [expr {$pitch / 4}]]
set clock_x [snap [expr {$south_link_start - $clock_pin_offset}] $offset [expr {$pitch / 4}]]
put_pin $clock_port $layer $clock_x 0

set control [concat rst_n stall swap cfg_we [bus_bits cfg_addr 8] [bus_bits cfg_wdata 32]]
set control_start [snap [expr {$clock_x - $south_group_gap - [llength $control] * $pitch}] $offset [expr {$pitch / 4}]]
put_row $control $layer south $control_start $pitch

set test [concat scan_en [bus_bits scan_in 4] [bus_bits scan_out 4]]
set test_start [snap [expr {$south_link_end + $south_group_gap}] $offset [expr {$pitch / 4}]]
put_row $test $layer south $test_start $pitch

# CHECK AND REPORT
set report [open $result_dir/reports/3_pins.rpt w]
set unplaced 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[lsearch -exact $placed $name] < 0} {
    puts "ERROR: port $name has no place"
    incr unplaced
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  puts $report [format "%-22s %s %9.3f %9.3f" $name [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName] \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
close $report
if {$unplaced} {
  exit 1
}
save_stage $result_dir/3_pins.odb
