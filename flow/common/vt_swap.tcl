# Threshold-voltage swaps on a routed database. A cell and its twin in another Vt share
# the footprint and every pin shape, so the wires and the extracted parasitics stay valid
# and nothing is routed again.

# Twin of an instance's master in another Vt, or "" where none may be used. Flops, clock
# gates and latches stay as they are unless flops is set, and then only scan flops move.
proc vt_twin {inst from to {flops 0}} {
  set name [[$inst getMaster] getName]
  if {![regsub "_ASAP7_75t_$from\$" $name "_ASAP7_75t_$to" twin]} {
    return ""
  }
  if {[regexp {^(DFF|SDF|ICG|DLL|DHL)} $name] && !($flops && [string match SDFH* $name])} {
    return ""
  }
  # The kit's RVT tables for these cells lack arcs at some corners.
  if {$to eq "R" && [regexp {^(XOR|XNOR|HA)} $name]} {
    return ""
  }
  if {[llength [get_lib_cells -quiet */$twin]] == 0} {
    return ""
  }
  return $twin
}

# Combinational instances of a path's data part, from the launching register or port to
# the endpoint. OpenSTA lists the path from its end, and the clock network ahead of the
# launching register is left out.
proc path_data_insts {path_end} {
  set insts {}
  foreach pin [lreverse [[$path_end path] pins]] {
    if {[string first / [get_full_name $pin]] < 0} {
      set insts {}
      continue
    }
    set db_pin [sta::sta_to_db_pin $pin]
    if {$db_pin eq "NULL" || [$db_pin getIoType] ne "OUTPUT"} {
      continue
    }
    set inst [$db_pin getInst]
    if {[[$inst getMaster] isSequential]} {
      set insts {}
      continue
    }
    lappend insts $inst
  }
  return $insts
}

proc path_launch_inst {path_end} {
  set launch ""
  foreach pin [lreverse [[$path_end path] pins]] {
    if {[string first / [get_full_name $pin]] < 0} {
      set launch ""
      continue
    }
    set db_pin [sta::sta_to_db_pin $pin]
    if {$db_pin ne "NULL" && [$db_pin getIoType] eq "OUTPUT" && [[[$db_pin getInst] getMaster] isSequential]} {
      set launch [$db_pin getInst]
    }
  }
  return $launch
}

proc swap_master {inst twin} {
  replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$twin] 0]
  lappend ::vt_swaps [list [$inst getName] $twin]
}

# Worst setup slack at any output pin of an instance.
proc inst_setup_slack {inst} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
      if {[string is double -strict $slack] && $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

# HOLD
# Cells on short paths move to RVT where their setup slack allows it, and where a path
# has no such cell, its scan flop does. A new search invalidates the paths found before,
# so the candidates are collected first and the slacks read after.
proc swap_for_hold {corners target_ps setup_reserve_ps} {
  set total 0
  for {set round 0} {$round < 10} {incr round} {
    set candidates [dict create]
    set endpoints 0
    foreach corner $corners {
      set path_ends [find_timing_paths -path_delay min -scenes $corner -slack_max $target_ps \
        -group_path_count 5000 -endpoint_path_count 1]
      incr endpoints [llength $path_ends]
      foreach path_end $path_ends {
        set found 0
        foreach inst [path_data_insts $path_end] {
          set twin [vt_twin $inst L R]
          if {$twin ne ""} {
            dict set candidates $inst $twin
            set found 1
          }
        }
        set launch [path_launch_inst $path_end]
        if {!$found && $launch ne ""} {
          set twin [vt_twin $launch L R 1]
          if {$twin ne ""} {
            dict set candidates $launch $twin
          }
        }
      }
    }
    set swaps 0
    dict for {inst twin} $candidates {
      if {[inst_setup_slack $inst] >= $setup_reserve_ps} {
        swap_master $inst $twin
        incr swaps
      }
    }
    puts "hold round $round: $endpoints endpoints under $target_ps ps, $swaps cells to RVT"
    incr total $swaps
    if {$swaps == 0} {
      break
    }
  }
  return $total
}

# SETUP
proc swap_for_setup {corner target_ps} {
  set total 0
  for {set round 0} {$round < 20} {incr round} {
    set path_ends [find_timing_paths -path_delay max -scenes $corner -slack_max $target_ps \
      -group_path_count 5000 -endpoint_path_count 1]
    set candidates [dict create]
    foreach path_end $path_ends {
      foreach inst [path_data_insts $path_end] {
        set twin [vt_twin $inst L SL]
        if {$twin ne ""} {
          dict set candidates $inst $twin
        }
      }
    }
    dict for {inst twin} $candidates {
      swap_master $inst $twin
    }
    puts "setup round $round: [llength $path_ends] endpoints under $target_ps ps, [dict size $candidates] cells to SLVT"
    incr total [dict size $candidates]
    if {[dict size $candidates] == 0} {
      break
    }
  }
  return $total
}

# SLEW
# Input pins over the limit at any loaded corner, by the instance that drives them.
proc slow_pin_drivers {limit_ps} {
  set drivers [dict create]
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew] || $slew <= $limit_ps} {
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        dict set drivers [$iterm getInst] 1
      }
    }
  }
  return [dict keys $drivers]
}

proc swap_for_slew {limit_ps} {
  set swaps 0
  foreach inst [slow_pin_drivers $limit_ps] {
    set twin [vt_twin $inst L SL]
    if {$twin ne ""} {
      swap_master $inst $twin
      incr swaps
    }
  }
  return $swaps
}
