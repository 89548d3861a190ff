source $::env(TILE_SETTINGS)

set result_dir $::env(RESULT_DIR)
set placed_db [expr {[info exists ::env(PLACED_DB)] ? $::env(PLACED_DB) : "$result_dir/6_place.odb"}]
set floorplan_db $result_dir/5_scan.odb

# TARGETS
set utilization_target 0.52
set aspect_limit 1.2
set top_layer M6
set supply_pin_target M6

set misses 0
proc miss {message} {
  global misses
  puts "MISS: $message"
  incr misses
}
proc pass {message} {
  puts "ok:   $message"
}

# SETTINGS
if {abs($target_utilization - $utilization_target) > 1e-6} {
  miss "settings: utilization $target_utilization, the specification gives $utilization_target"
}
if {$max_aspect > $aspect_limit} {
  miss "settings: aspect limit $max_aspect, the specification gives $aspect_limit"
}
if {$max_routing_layer ne $top_layer || $supply_pin_layer ne $supply_pin_target} {
  miss "settings: routing to $max_routing_layer with supply pins on $supply_pin_layer"
}
foreach layer [concat $pin_layer_north_south $pin_layer_east_west $strap_layers $rail_layers] {
  if {![regexp {^M([1-6])$} $layer]} {
    miss "settings: layer $layer lies outside M1 to $top_layer"
  }
}

proc open_block {file} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  return [[$db getChip] getBlock]
}

# UTILIZATION AT THE FLOORPLAN
# Read on the scan netlist before placement, so that repair buffers are not counted.
set block [open_block $floorplan_db]
set core [$block getCoreArea]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE"} {
    set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
  }
}
set utilization [expr {$area / ([$core dx] * double([$core dy]))}]
set message [format "utilization %.2f%% at the floorplan" [expr {100 * $utilization}]]
if {abs($utilization - $utilization_target) > $utilization_tolerance} {
  miss $message
} else {
  pass $message
}

# DIE
set block [open_block $placed_db]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set width [$die dx]
set height [$die dy]
set aspect [expr {max($width, $height) / double(min($width, $height))}]
set message [format "die %.3f x %.3f um, aspect %.3f" [expr {double($width) / $dbu}] [expr {double($height) / $dbu}] $aspect]
if {[$die xMin] != 0 || [$die yMin] != 0 || $aspect > $aspect_limit} {
  miss $message
} else {
  pass $message
}

# PINS
# Edge of each signal pin, its center and layer.
array set edge {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne $supply_pin_target} {
          miss "supply pin $name on [[$box getTechLayer] getName]"
        }
      }
    }
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1 || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
    miss "pin $name is not placed once"
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box yMin] == [$die yMin]} {
    set side south
  } elseif {[$box yMax] == [$die yMax]} {
    set side north
  } elseif {[$box xMin] == [$die xMin]} {
    set side west
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
  } else {
    set side inside
  }
  set edge($name) [list $side $x $y $layer]
  if {![regexp {^M([1-6])$} $layer]} {
    miss "pin $name on $layer"
  }
}

proc side_of {name} {
  global edge
  return [lindex $edge($name) 0]
}

set wrong_side 0
foreach name [array names edge] {
  if {[regexp {^link_([nesw])_} $name -> direction]} {
    set expected [dict get {n north e east s south w west} $direction]
  } else {
    set expected south
  }
  if {[side_of $name] ne $expected} {
    miss "pin $name on the [side_of $name] edge, expected $expected"
    incr wrong_side
  }
}
if {!$wrong_side} {
  pass "[array size edge] signal pins on their edges"
}

# Link pins that must face each other across a channel, and the coordinate they share.
set unmatched 0
set pairs 0
foreach {from to coordinate} {n_out s_in 1 n_in s_out 1 e_out w_in 2 e_in w_out 2} {
  foreach suffix [concat [lmap bit {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} {string cat "data\[$bit\]"}] valid] {
    set a link_${from}_$suffix
    set b link_${to}_$suffix
    if {![info exists edge($a)] || ![info exists edge($b)]} {
      miss "link pin pair $a and $b is incomplete"
      incr unmatched
      continue
    }
    incr pairs
    if {[lindex $edge($a) $coordinate] != [lindex $edge($b) $coordinate] || [lindex $edge($a) 3] ne [lindex $edge($b) 3]} {
      miss "$a and $b do not face each other"
      incr unmatched
    }
  }
}
if {!$unmatched} {
  pass "$pairs link pin pairs face each other"
}

# ROUTING LAYERS
set above 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > 6} {
        incr above
      }
    }
  }
}
if {$above} {
  miss "$above supply shapes above $top_layer"
} else {
  pass "power grid and pins within M1 to $top_layer"
}

# SCAN
# SE must reach the scan_en port through buffers and inverter pairs alone.
proc scan_enable_source {net} {
  set inverted 0
  for {set level 0} {$level < 32} {incr level} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inverted]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {}
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[regexp {^INV} $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![regexp {^(BUF|HB)} $master]} {
      return {}
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return {}
}

set scan_flops 0
set plain_flops {}
set wrong_enable {}
set sources {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr scan_flops
    set net [[$inst findITerm SE] getNet]
    if {$net eq "NULL"} {
      lappend wrong_enable [$inst getName]
    } elseif {![dict exists $sources $net]} {
      dict set sources $net [scan_enable_source $net]
    }
    if {$net ne "NULL" && [dict get $sources $net] ne {scan_en 0}} {
      lappend wrong_enable [$inst getName]
    }
  } elseif {[regexp {^(DFF|SDFL)} $master]} {
    lappend plain_flops [$inst getName]
  }
}
if {[llength $plain_flops] || !$scan_flops} {
  miss "[llength $plain_flops] flops without scan ([lrange $plain_flops 0 4])"
} else {
  pass "all $scan_flops flops are scan flops"
}
if {[llength $wrong_enable]} {
  miss "[llength $wrong_enable] scan flops with SE not driven from scan_en ([lrange $wrong_enable 0 4])"
} else {
  pass "every SE is driven from scan_en"
}

if {$misses} {
  puts "FLOORPLAN CHECK FAILED: $misses misses"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
