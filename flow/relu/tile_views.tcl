source flow/common/platform.tcl
source $::env(TILE_SETTINGS)

set result_dir $::env(RESULT_DIR)
set corner $::env(CORNER)
set abstract_dir $result_dir/abstract
file mkdir $abstract_dir

# CONSTRAINTS
# The functional SDC is copied without the clock's driving cell, the scan_en case
# analysis, the port delays, the input driving cells and the output loads.
# write_timing_model sets port delays and loads aside anyway, and the transitions at
# the pins become axes of the view's tables below. The OCV derates stay.
set source [open $::env(FUNC_SDC)]
set text [read $source]
close $source
set kept {}
set dropped 0
foreach line [split $text \n] {
  if {[regexp {^(set_input_delay|set_output_delay|set_driving_cell|set_load|set_case_analysis 0 \[get_ports scan_en\])} $line]} {
    incr dropped
    continue
  }
  lappend kept $line
}
if {$dropped != 14} {
  puts "ERROR: $dropped port delay, drive, load and scan_en lines in $::env(FUNC_SDC), 14 expected"
  exit 1
}
set model_sdc $abstract_dir/cgra_tile.model.sdc
set target [open $model_sdc w]
puts -nonewline $target [join $kept \n]
close $target

# One corner in each session, so that no view takes another corner's delays.
read_platform_libs $corner $place_vts
read_db $result_dir/11_final.odb
read_spef $result_dir/11_final.spef
set ::clock_tree_built 1
read_sdc $model_sdc
read_spef $result_dir/11_final.spef

# TOOL VIEW
# Kept from it: pin capacitances, output transitions, the clock tree path arcs that the
# top's tree reads, and the load axis of every clock to output arc.
set tool_lib $abstract_dir/cgra_tile_$corner.lib.tool
write_timing_model -library_name cgra_tile_$corner -cell_name cgra_tile $tool_lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $abstract_dir/cgra_tile.lef.partial
  file rename -force $abstract_dir/cgra_tile.lef.partial $abstract_dir/cgra_tile.lef
}

# PIN CAPACITANCES
# The tool gives each pin the largest load of its net in the tile, and the top then times
# its early paths with it too. A range with the smallest load keeps the top's drivers of
# the clock pin as fast in early paths as they are in flat timing.
set pin_loads {}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  sta::redirect_string_begin
  report_net -digits 4 $name
  set report [sta::redirect_string_end]
  if {![regexp {^Net (\S+)\n.*Total capacitance: ([0-9.]+)(?:-([0-9.]+))?} $report -> net smallest largest]
      || $net ne $name} {
    puts "ERROR: no net capacitance for port $name"
    exit 1
  }
  if {$largest eq ""} {
    set largest $smallest
  }
  dict set pin_loads $name [list $smallest $largest]
}

# Check arcs and clock to output arcs of the tool's view: {pin {type {rf value_or_table}}}
set arcs {}
set channel [open $tool_lib]
set pin ""
set type ""
set table ""
set kinds {}
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set type ""
  }
  if {[regexp {^\s*bus\(} $line]} {
    set pin ""
  }
  if {[regexp {timing_type : (\w+);} $line -> type]} {
    dict incr kinds $type
  }
  regexp {^\s*(\w+)\([\w]*\) \{} $line -> table
  if {$table ni {cell_rise cell_fall rise_constraint fall_constraint}} continue
  set rf [expr {[string match *rise* $table] ? "rise" : "fall"}]
  if {[regexp {index_1\("([^"]+)"\)} $line -> axis] && [string match *_edge $type]} {
    dict set arcs $pin $type $rf axis [string map {, " "} $axis]
  } elseif {[regexp {values\("([^"]+)"\)} $line -> values]} {
    if {$type in {setup_rising hold_rising}} {
      dict set arcs $pin $type $rf $values
    } elseif {$type in {rising_edge falling_edge}} {
      dict set arcs $pin $type $rf values [string map {, " "} $values]
    }
  }
}
close $channel
foreach type [dict keys $kinds] {
  if {$type ni {setup_rising hold_rising rising_edge falling_edge min_clock_tree_path max_clock_tree_path}} {
    puts "ERROR: the tool's view has $type arcs, which this script does not rewrite"
    exit 1
  }
}
puts "tool view arcs: $kinds"

# ANALYSIS
# Every input launches at the clock edge itself and every output is an endpoint, so a
# path from a pin to a register has no reconvergence credit and its margin is read from
# the path end alone.
set_input_delay 0 -clock core_clk [all_inputs -no_clocks]
set_output_delay 0 -clock core_clk [all_outputs]
set clock_pin [get_ports $clock_port]

proc set_derates {early late} {
  foreach kind {cell_delay net_delay} {
    set_timing_derate -early $early -$kind
    set_timing_derate -late $late -$kind
  }
}

# Setup and hold margin of one input as write_timing_model defines them, the worst over
# every register and clock gate behind the pin, in ps.
proc input_margins {port} {
  set margins {}
  foreach rf {rise fall} {
    foreach side {max min} type {setup_rising hold_rising} {
      set path_end [lindex [find_timing_paths -${rf}_from [get_ports $port] -path_delay $side] 0]
      if {$path_end eq ""} {
        dict set margins $type $rf ""
        continue
      }
      set data [$path_end data_arrival_time]
      set clock [$path_end target_clk_delay]
      set check [$path_end margin]
      set margin [expr {$side eq "max" ? $data - $clock + $check : $clock - $data + $check}]
      dict set margins $type $rf [expr {$margin * 1e12}]
    }
  }
  return $margins
}

# Arrival at one output from the clock edge of its arc, in ps from the clock source.
proc output_arrival {port type rf side} {
  set edge [expr {$type eq "rising_edge" ? "rise" : "fall"}]
  set path_end [lindex [find_timing_paths -${edge}_from [get_clocks core_clk] -${rf}_to [get_ports $port] \
    -path_delay $side] 0]
  if {$path_end eq ""} {
    return ""
  }
  return [expr {[$path_end data_arrival_time] * 1e12}]
}

# TABLES WITH OCV
# The tool sets every derate aside, and the top applies its derates to the view's delay
# arcs but not to its check arcs. So the check margins are taken here with the derates
# of the SDC (late data against an early clock for setup, early data against a late clock
# for hold), and the clock to output delays are left at nominal for the top to derate.
# The tool's model also assumes an ideal clock and takes one input transition, while the
# internal clock latency and the first stages behind a pin grow with the transitions that
# the top delivers, so each table runs over the clock pin's transition and, for checks,
# the data pin's.
set clock_axis {10 20 40}            ;# ps at the clock pin
set data_axis {10 20 40 80 160}      ;# ps at the data pin

# The clock to output arc serves setup at SS with the latest arrival and hold at FF with
# the earliest, which write_timing_model does not give (it takes the latest for both).
set output_side [expr {$corner eq "ff" ? "min" : "max"}]

# The view's clock pin is one lumped capacitance, so the top's tile clock buffer drives the
# tile's clock wire without its resistance and reads 1.5 ps (FF) to 2.0 ps (SS) later than
# in flat timing. Setup checks are made that much tighter, and the earliest clock to output
# delays that much shorter, with some room for the spread over the top's 16 buffers.
set clock_pin_allowance 2.5          ;# ps

# The derates are still those of the SDC here.
set check_tables {}
foreach clock_slew $clock_axis {
  set_input_transition $clock_slew $clock_pin
  foreach data_slew $data_axis {
    set_input_transition $data_slew [all_inputs -no_clocks]
    dict for {pin types} $arcs {
      if {![dict exists $types setup_rising]} continue
      dict for {type rfs} [input_margins $pin] {
        dict for {rf margin} $rfs {
          if {$type eq "setup_rising"} {
            set margin [expr {$margin + $clock_pin_allowance}]
          }
          dict lappend check_tables "$pin $type $rf" $margin
        }
      }
    }
  }
}

# SELF-CHECK
# Without derates and with ideal transitions, the searches must give the tool's own check
# margins, or the tables above would not mean what the tool's arcs mean.
set_derates 1.0 1.0
set_input_transition 0 [all_inputs]
set worst 0.0
set compared 0
dict for {pin types} $arcs {
  if {![dict exists $types setup_rising]} continue
  set margins [input_margins $pin]
  foreach type {setup_rising hold_rising} {
    foreach rf {rise fall} {
      set ours [dict get $margins $type $rf]
      set tools [dict get $types $type $rf]
      if {$ours eq ""} {
        puts "ERROR: no $type path from $pin ($rf), where the tool's view has one"
        exit 1
      }
      set worst [expr {max($worst, abs($ours - $tools))}]
      incr compared
    }
  }
}
puts [format "self-check: %d check margins, worst difference %.4f ps" $compared $worst]
if {$worst > 0.01} {
  puts "ERROR: the searches do not reproduce the tool's check margins"
  exit 1
}

# CLOCK TO OUTPUT
# Reference arrivals of the tool's arcs: latest, ideal clock, no derates.
set reference {}
dict for {pin types} $arcs {
  foreach type {rising_edge falling_edge} {
    if {![dict exists $types $type]} continue
    foreach rf {rise fall} {
      set arrival [output_arrival $pin $type $rf max]
      if {$arrival eq ""} {
        puts "ERROR: no $type path to $pin ($rf), where the tool's view has one"
        exit 1
      }
      dict set reference $pin $type $rf $arrival
    }
  }
}

set output_shifts {}
foreach clock_slew $clock_axis {
  set_input_transition $clock_slew $clock_pin
  dict for {pin types} $reference {
    dict for {type rfs} $types {
      dict for {rf arrival} $rfs {
        set shifted [output_arrival $pin $type $rf $output_side]
        if {$output_side eq "min"} {
          set shifted [expr {$shifted - $clock_pin_allowance}]
        }
        dict lappend output_shifts "$pin $type $rf" [expr {$shifted - $arrival}]
      }
    }
  }
}

# VIEW
proc table_rows {values columns} {
  set rows {}
  for {set start 0} {$start < [llength $values]} {incr start $columns} {
    lappend rows "\"[join [lmap value [lrange $values $start [expr {$start + $columns - 1}]] {format %.5f $value}] {, }]\""
  }
  return [join $rows ", \\\n            "]
}

set templates [list \
  "  lu_table_template(tile_check) \{" \
  "    variable_1 : related_pin_transition;" \
  "    variable_2 : constrained_pin_transition;" \
  "    index_1(\"[join $clock_axis {, }]\");" \
  "    index_2(\"[join $data_axis {, }]\");" \
  "  \}" \
  "  lu_table_template(tile_clock_to_output) \{" \
  "    variable_1 : input_net_transition;" \
  "    variable_2 : total_output_net_capacitance;" \
  "    index_1(\"[join $clock_axis {, }]\");" \
  "    index_2(\"1, 2\");" \
  "  \}"]

set channel [open $tool_lib]
set lines [split [read $channel] \n]
close $channel
set written {}
set pin ""
set type ""
set templates_written 0
set rewritten 0
set ranged 0
set skip 0
foreach line $lines {
  if {$skip} {
    incr skip -1
    continue
  }
  if {!$templates_written && [regexp {^\s*lu_table_template\(} $line]} {
    lappend written {*}$templates
    set templates_written 1
  }
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set type ""
  }
  if {[regexp {^\s*bus\(} $line]} {
    set pin ""
  }
  if {[dict exists $pin_loads $pin] && [regexp {^(\s*)capacitance : ([0-9.]+);} $line -> indent largest]} {
    lassign [dict get $pin_loads $pin] smallest measured
    if {abs($measured - $largest) > 0.001} {
      puts "ERROR: $pin has $largest fF in the tool's view and $measured fF in the session"
      exit 1
    }
    lappend written $line
    foreach rf {rise fall} {
      lappend written [format "%s%s_capacitance_range (%.4f, %.4f);" $indent $rf $smallest $largest]
    }
    incr ranged
    continue
  }
  regexp {timing_type : (\w+);} $line -> type
  if {$type in {setup_rising hold_rising} && [regexp {^(\s*)(rise|fall)_constraint\(scalar\) \{} $line -> indent rf]} {
    lappend written "$indent${rf}_constraint(tile_check) \{"
    lappend written "$indent  values([table_rows [dict get $check_tables "$pin $type $rf"] [llength $data_axis]]);"
    set skip 1
    incr rewritten
    continue
  }
  if {$type in {rising_edge falling_edge} && [regexp {^(\s*)cell_(rise|fall)\(\w+\) \{} $line -> indent rf]} {
    set loads [dict get $arcs $pin $type $rf axis]
    set values [dict get $arcs $pin $type $rf values]
    set table {}
    foreach shift [dict get $output_shifts "$pin $type $rf"] {
      foreach value $values {
        lappend table [expr {$value + $shift}]
      }
    }
    lappend written "${indent}cell_${rf}(tile_clock_to_output) \{"
    lappend written "$indent  index_1(\"[join $clock_axis {, }]\");"
    lappend written "$indent  index_2(\"[join $loads {, }]\");"
    lappend written "$indent  values([table_rows $table [llength $loads]]);"
    set skip 2
    incr rewritten
    continue
  }
  lappend written $line
}
set expected [expr {2 * ([dict get $kinds setup_rising] + [dict get $kinds hold_rising] \
  + [dict get $kinds rising_edge] + ([dict exists $kinds falling_edge] ? [dict get $kinds falling_edge] : 0))}]
if {!$templates_written || $rewritten != $expected || $ranged != [dict size $pin_loads]} {
  puts "ERROR: $rewritten of $expected tables and $ranged of [dict size $pin_loads] pin capacitances rewritten"
  exit 1
}

set view $abstract_dir/cgra_tile_$corner.lib
set channel [open $view.partial w]
puts -nonewline $channel [join $written \n]
close $channel
file rename -force $view.partial $view
file delete $tool_lib
puts "view $view: $rewritten tables over clock transitions $clock_axis ps"
