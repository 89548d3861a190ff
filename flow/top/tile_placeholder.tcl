# Writes a LEF and SS, TT and FF Liberty views of cgra_tile that stand in for
# the tile's abstract until the tile flow has produced it. Usage:
#   tclsh tile_placeholder.tcl OUT_DIR
# Sizes and pin places follow the tile's floorplan rules, timing values are
# rough figures for a tile whose every port is registered at its edge.

set out_dir [lindex $argv 0]
file mkdir $out_dir

# OUTLINE
# 1482 sites of 0.054 um and 296 rows of 0.27 um
set width  80.028
set height 79.920

set pin_pitch  0.480
set pin_depth  0.240
set pin_width  0.024

# PORT LIST
proc bus {name msb} {
    set bits {}
    for {set i 0} {$i <= $msb} {incr i} { lappend bits "$name\[$i\]" }
    return $bits
}

proc link_pins {dir kind} {
    concat [bus link_${dir}_${kind}_data 15] [list link_${dir}_${kind}_valid]
}

set control_pins [concat core_clk rst_n stall swap cfg_we [bus cfg_addr 7] [bus cfg_wdata 31] \
                      scan_en [bus scan_in 3] [bus scan_out 3]]

# PIN PLACES
# Links sit at the middle of their edge, out and in bits interleaved. A north
# output faces the south input of the tile above at the same x, and an east
# output faces the west input of the next tile at the same y.
proc interleave {first second} {
    set pins {}
    foreach a $first b $second { lappend pins $a $b }
    return $pins
}

proc track {value pitch offset} {
    expr {round(($value - $offset) / $pitch) * $pitch + $offset}
}

set places {}
foreach {edge layer out_dir_name in_dir_name} {
    north M5 n s
    east  M4 e w
} {
    set north_or_east [interleave [link_pins $out_dir_name out] [link_pins $out_dir_name in]]
    set south_or_west [interleave [link_pins $in_dir_name in] [link_pins $in_dir_name out]]
    set span [expr {$edge eq "north" ? $width : $height}]
    set start [expr {$span / 2 - ([llength $north_or_east] - 1) * $pin_pitch / 2}]
    set i 0
    foreach near $north_or_east far $south_or_west {
        set position [track [expr {$start + $i * $pin_pitch}] 0.048 0.012]
        if {$edge eq "north"} {
            lappend places $near north $layer $position
            lappend places $far  south $layer $position
        } else {
            lappend places $near east $layer $position
            lappend places $far  west $layer $position
        }
        incr i
    }
}

# Control and test pins fill the south edge west of the links.
set position 4.0
foreach pin $control_pins {
    lappend places $pin south M5 [track $position 0.048 0.012]
    set position [expr {$position + $pin_pitch}]
}

# LEF
proc rect {x0 y0 x1 y1} { format "RECT %.3f %.3f %.3f %.3f ;" $x0 $y0 $x1 $y1 }

set lef [open $out_dir/cgra_tile.lef w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $lef "MACRO cgra_tile\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  FOREIGN cgra_tile 0 0 ;"
puts $lef [format "  SIZE %.3f BY %.3f ;\n  SYMMETRY X Y ;" $width $height]

foreach {pin edge layer position} $places {
    set direction [expr {[regexp {_out_|^scan_out} $pin] ? "OUTPUT" : "INPUT"}]
    set half [expr {$pin_width / 2}]
    switch $edge {
        north { set box [rect [expr {$position - $half}] [expr {$height - $pin_depth}] [expr {$position + $half}] $height] }
        south { set box [rect [expr {$position - $half}] 0 [expr {$position + $half}] $pin_depth] }
        east  { set box [rect [expr {$width - $pin_depth}] [expr {$position - $half}] $width [expr {$position + $half}]] }
        west  { set box [rect 0 [expr {$position - $half}] $pin_depth [expr {$position + $half}]] }
    }
    set use [expr {$pin eq "core_clk" ? "CLOCK" : "SIGNAL"}]
    puts $lef "  PIN $pin\n    DIRECTION $direction ;\n    USE $use ;\n    PORT\n      LAYER $layer ;\n        $box\n    END\n  END $pin"
}

# Supply straps on M6 across the whole tile, as the tile grid leaves them
foreach {net use offset} {VDD POWER 1.504 VSS GROUND 3.664} {
    puts $lef "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M6 ;"
    for {set y $offset} {$y + 0.288 < $height} {set y [expr {$y + 4.32}]} {
        puts $lef "        [rect 0 [expr {$y - 0.144}] $width [expr {$y + 0.144}]]"
    }
    puts $lef "    END\n  END $net"
}

# The tile routes M1 to M6. Pin layers keep a margin free at the edges for access.
puts $lef "  OBS"
foreach layer {M1 M2 M3 M6} {
    puts $lef "    LAYER $layer ;\n      [rect 0 0 $width $height]"
}
foreach layer {M4 M5} {
    puts $lef "    LAYER $layer ;\n      [rect 0.5 0.5 [expr {$width - 0.5}] [expr {$height - 0.5}]]"
}
puts $lef "  END\nEND cgra_tile\n\nEND LIBRARY"
close $lef

# LIBERTY
# corner: voltage temperature clock-to-output setup hold clock-pin-cap
set corners {
    ss {0.63 100 260 60 12 2.0}
    tt {0.70  25 170 40  8 2.0}
    ff {0.77   0 120 30  6 2.0}
}

set ports {
    link_n_in_data 16 input  link_n_in_valid 1 input  link_n_out_data 16 output link_n_out_valid 1 output
    link_e_in_data 16 input  link_e_in_valid 1 input  link_e_out_data 16 output link_e_out_valid 1 output
    link_s_in_data 16 input  link_s_in_valid 1 input  link_s_out_data 16 output link_s_out_valid 1 output
    link_w_in_data 16 input  link_w_in_valid 1 input  link_w_out_data 16 output link_w_out_valid 1 output
    rst_n 1 input  stall 1 input  swap 1 input  cfg_we 1 input  cfg_addr 8 input  cfg_wdata 32 input
    scan_en 1 input  scan_in 4 input  scan_out 4 output
}

dict for {corner figures} $corners {
    lassign $figures voltage temperature clock_to_output setup hold clock_cap
    set lib [open $out_dir/cgra_tile_$corner.lib w]
    puts $lib "library (cgra_tile_$corner) {
  delay_model : table_lookup;
  time_unit : \"1ps\";
  voltage_unit : \"1V\";
  current_unit : \"1mA\";
  pulling_resistance_unit : \"1kohm\";
  leakage_power_unit : \"1nW\";
  capacitive_load_unit (1, ff);
  nom_process : 1;
  nom_voltage : $voltage;
  nom_temperature : $temperature;
  default_max_transition : 320;
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  slew_derate_from_library : 1;"
    foreach bus_width {4 8 16 32} {
        puts $lib "  type (bus$bus_width) {
    base_type : array;
    data_type : bit;
    bit_width : $bus_width;
    bit_from : [expr {$bus_width - 1}];
    bit_to : 0;
    downto : true;
  }"
    }
    puts $lib "  cell (cgra_tile) {
    is_macro_cell : true;
    dont_touch : true;
    dont_use : true;
    area : [format %.1f [expr {$width * $height}]];
    pg_pin (VDD) { pg_type : primary_power; voltage_name : VDD; }
    pg_pin (VSS) { pg_type : primary_ground; voltage_name : VSS; }
    pin (core_clk) {
      direction : input;
      clock : true;
      capacitance : $clock_cap;
      related_power_pin : VDD;
      related_ground_pin : VSS;
    }"
    foreach {name bits direction} $ports {
        if {$direction eq "output"} {
            set body "      direction : output;
      max_capacitance : 40;
      timing () {
        related_pin : \"core_clk\";
        timing_type : rising_edge;
        cell_rise (scalar) { values (\"$clock_to_output\"); }
        cell_fall (scalar) { values (\"$clock_to_output\"); }
        rise_transition (scalar) { values (\"25\"); }
        fall_transition (scalar) { values (\"25\"); }
      }"
        } else {
            set body "      direction : input;
      capacitance : 0.8;
      max_transition : 320;
      timing () {
        related_pin : \"core_clk\";
        timing_type : setup_rising;
        rise_constraint (scalar) { values (\"$setup\"); }
        fall_constraint (scalar) { values (\"$setup\"); }
      }
      timing () {
        related_pin : \"core_clk\";
        timing_type : hold_rising;
        rise_constraint (scalar) { values (\"$hold\"); }
        fall_constraint (scalar) { values (\"$hold\"); }
      }"
        }
        if {$bits == 1} {
            puts $lib "    pin ($name) {\n$body\n    }"
        } else {
            puts $lib "    bus ($name) {\n      bus_type : bus$bits;\n$body\n    }"
        }
    }
    puts $lib "  }\n}"
    close $lib
}
