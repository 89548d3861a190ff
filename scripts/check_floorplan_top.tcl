set top_db $::env(TOP_DB)
set tile_db $::env(TILE_DB)

# TARGETS
set channel_limit_um 12.0
set notch_places {{2 3} {3 3} {2 4} {3 4}}

set misses 0
proc miss {message} {
  global misses
  puts "MISS: $message"
  incr misses
}
proc pass {message} {
  puts "ok:   $message"
}

foreach file [list $top_db $tile_db] {
  if {![file exists $file]} {
    puts "FLOORPLAN TOP FAIL: missing $file"
    exit 1
  }
}

proc open_block {file} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  return [[$db getChip] getBlock]
}

set block [open_block $top_db]
set tech [[$block getDataBase] getTech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  global dbu
  format %.3f [expr {double($value) / $dbu}]
}

# TILES
array set tile {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "BLOCK"} continue
  if {[$master getName] ne "cgra_tile" || ![regexp {^u_tile_x([0-9])_y([0-9])$} [$inst getName] -> x y]} {
    miss "block [$inst getName] ([$master getName]) is not a tile of the grid"
    continue
  }
  set tile($x,$y) $inst
}
set places {}
for {set y 0} {$y < 5} {incr y} {
  for {set x 0} {$x < 4} {incr x} {
    if {[list $x $y] in $notch_places} {
      if {[info exists tile($x,$y)]} {
        miss "tile ($x,$y) is placed in the notch"
      }
      continue
    }
    if {![info exists tile($x,$y)]} {
      puts "FLOORPLAN TOP FAIL: tile ($x,$y) is missing"
      exit 1
    }
    lappend places [list $x $y]
  }
}

set tile_master [$tile(0,0) getMaster]
set tile_width [$tile_master getWidth]
set tile_height [$tile_master getHeight]

# The tile view in the top must have the size of the tile database.
set tile_die [[open_block $tile_db] getDieArea]
if {[$tile_die dx] != $tile_width || [$tile_die dy] != $tile_height} {
  miss "tile view [um $tile_width] x [um $tile_height] um, tile database [um [$tile_die dx]] x [um [$tile_die dy]] um"
} else {
  pass "tile view matches the tile database, [um $tile_width] x [um $tile_height] um"
}

# GRID
# Tile origins sit on the row and site grid and on the tracks of the tile's pin layers.
proc gcd {a b} {
  while {$b} { lassign [list $b [expr {$a % $b}]] a b }
  return $a
}
proc lcm {a b} { expr {$a / [gcd $a $b] * $b} }

set row [lindex [$block getRows] 0]
set site [$row getSite]
set grid_x [$site getWidth]
set grid_y [$site getHeight]
foreach mterm [$tile_master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {[$layer getDirection] eq "VERTICAL"} {
        set grid_x [lcm $grid_x [$layer getPitchX]]
      } else {
        set grid_y [lcm $grid_y [$layer getPitchY]]
      }
    }
  }
}

# The pitch is the one that most neighbour pairs show, so that a tile off the grid is
# named on its own rather than shifting every tile after it.
proc most_common {values} {
  set counts {}
  foreach value $values {
    dict incr counts $value
  }
  lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0
}

set steps_x {}
set steps_y {}
foreach place $places {
  lassign $place x y
  lassign [$tile($x,$y) getOrigin] origin_x origin_y
  if {[info exists tile([expr {$x + 1}],$y)]} {
    lappend steps_x [expr {[lindex [$tile([expr {$x + 1}],$y) getOrigin] 0] - $origin_x}]
  }
  if {[info exists tile($x,[expr {$y + 1}])]} {
    lappend steps_y [expr {[lindex [$tile($x,[expr {$y + 1}]) getOrigin] 1] - $origin_y}]
  }
}
set pitch_x [most_common $steps_x]
set pitch_y [most_common $steps_y]
set starts_x {}
set starts_y {}
foreach place $places {
  lassign $place x y
  lassign [$tile($x,$y) getOrigin] origin_x origin_y
  lappend starts_x [expr {$origin_x - $x * $pitch_x}]
  lappend starts_y [expr {$origin_y - $y * $pitch_y}]
}
set start_x [most_common $starts_x]
set start_y [most_common $starts_y]

set off_grid 0
foreach place $places {
  lassign $place x y
  set inst $tile($x,$y)
  lassign [$inst getOrigin] origin_x origin_y
  set expected_x [expr {$start_x + $x * $pitch_x}]
  set expected_y [expr {$start_y + $y * $pitch_y}]
  if {[$inst getOrient] ne "R0"} {
    miss "tile ($x,$y) is placed [$inst getOrient]"
    incr off_grid
  }
  if {$origin_x != $expected_x || $origin_y != $expected_y} {
    miss "tile ($x,$y) at ([um $origin_x], [um $origin_y]) um, its grid place is ([um $expected_x], [um $expected_y]) um"
    incr off_grid
  } elseif {$origin_x % $grid_x || $origin_y % $grid_y} {
    miss "tile ($x,$y) at ([um $origin_x], [um $origin_y]) um is off the [um $grid_x] x [um $grid_y] um tile grid"
    incr off_grid
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    miss "tile ($x,$y) is [$inst getPlacementStatus], not fixed"
    incr off_grid
  }
}
if {!$off_grid} {
  pass "[llength $places] tiles R0 on a [um $pitch_x] x [um $pitch_y] um grid from ([um $start_x], [um $start_y]) um"
}

# CHANNELS
set channel_limit [expr {round($channel_limit_um * $dbu)}]
set widths {}
foreach place $places {
  lassign $place x y
  lassign [$tile($x,$y) getOrigin] origin_x origin_y
  foreach {dx dy axis size} [list 1 0 0 $tile_width 0 1 1 $tile_height] {
    set neighbour [expr {$x + $dx}],[expr {$y + $dy}]
    if {![info exists tile($neighbour)]} continue
    set gap [expr {[lindex [$tile($neighbour) getOrigin] $axis] - [lindex [list $origin_x $origin_y] $axis] - $size}]
    dict lappend widths [expr {$axis ? "y" : "x"}] $gap
    if {$gap <= 0 || $gap > $channel_limit} {
      miss "channel between tiles ($x,$y) and ($neighbour) is [um $gap] um wide"
    }
  }
}
foreach axis {x y} {
  set distinct [lsort -unique -integer [dict get $widths $axis]]
  if {[llength $distinct] != 1} {
    miss "channels across $axis have widths [lmap width $distinct {um $width}] um"
  } elseif {$distinct <= 0 || $distinct > $channel_limit} {
    miss "channels across $axis are [um $distinct] um wide"
  } else {
    pass "channels across $axis are [um $distinct] um wide"
  }
}

# OUTLINE
# The edge margin holds half a channel, at most half the channel limit rounded up to
# the tile grid.
set die [$block getDieArea]
set array_x [expr {$start_x + 3 * $pitch_x + $tile_width}]
set array_y [expr {$start_y + 4 * $pitch_y + $tile_height}]
set margins [list west $start_x east [expr {[$die xMax] - $array_x}] south $start_y north [expr {[$die yMax] - $array_y}]]
set margin_limit_x [expr {($channel_limit / 2 + $grid_x - 1) / $grid_x * $grid_x}]
set margin_limit_y [expr {($channel_limit / 2 + $grid_y - 1) / $grid_y * $grid_y}]
set outline_misses $misses
if {[$die xMin] != 0 || [$die yMin] != 0} {
  miss "die starts at ([um [$die xMin]], [um [$die yMin]]) um"
}
dict for {edge margin} $margins {
  set limit [expr {$edge in {west east} ? $margin_limit_x : $margin_limit_y}]
  if {$margin <= 0 || $margin > $limit} {
    miss "$edge margin [um $margin] um, limit [um $limit] um"
  }
}
if {[dict get $margins west] != [dict get $margins east] || [dict get $margins south] != [dict get $margins north]} {
  miss "margins differ on opposite edges ([lmap {edge margin} $margins {string cat $edge " " [um $margin]}])"
}
if {$misses == $outline_misses} {
  pass "die [um [$die dx]] x [um [$die dy]] um, margins [um $start_x] um west and east, [um $start_y] um south and north"
}

# NOTCH
# The notch takes the places of tiles (2,3) to (3,4) up to the die's north-east corner.
# It must hold a placement blockage, an obstruction on every routing and cut layer, no
# row and no instance.
set notch [list [expr {$start_x + 2 * $pitch_x}] [expr {$start_y + 3 * $pitch_y}] [$die xMax] [$die yMax]]
lassign $notch notch_x0 notch_y0 notch_x1 notch_y1
proc covers {box} {
  global notch_x0 notch_y0 notch_x1 notch_y1
  expr {[$box xMin] <= $notch_x0 && [$box yMin] <= $notch_y0 && [$box xMax] >= $notch_x1 && [$box yMax] >= $notch_y1}
}
proc overlaps {box} {
  global notch_x0 notch_y0 notch_x1 notch_y1
  expr {[$box xMin] < $notch_x1 && [$box xMax] > $notch_x0 && [$box yMin] < $notch_y1 && [$box yMax] > $notch_y0}
}
set notch_misses $misses
set blocked 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[covers $box]} {
    set blocked 1
  } else {
    miss "placement blockage ([um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]) um lies outside the notch"
  }
}
if {!$blocked} {
  miss "no placement blockage covers the notch"
}
array set obstructed {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[covers $box]} {
    set obstructed([[$box getTechLayer] getName]) 1
  }
}
set open_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] in {ROUTING CUT} && ![info exists obstructed([$layer getName])]} {
    lappend open_layers [$layer getName]
  }
}
if {[llength $open_layers]} {
  miss "notch open on [join $open_layers {, }]"
}
foreach row [$block getRows] {
  if {[overlaps [$row getBBox]]} {
    miss "row [$row getName] enters the notch"
  }
}
set intruders {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && [overlaps [$inst getBBox]]} {
    lappend intruders [$inst getName]
  }
}
if {[llength $intruders]} {
  miss "[llength $intruders] instances in the notch ([lrange $intruders 0 4])"
}
if {$misses == $notch_misses} {
  pass "notch from ([um $notch_x0], [um $notch_y0]) um to the north-east corner, [um [expr {$notch_x1 - $notch_x0}]] x [um [expr {$notch_y1 - $notch_y0}]] um, blocked on every layer"
}

# LINK PINS
# A north pin must share its x with the matching south pin of the tile above, and an
# east pin its y with the matching west pin of the tile to the east.
proc pin_center {inst name axis} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL"} {
    return {}
  }
  set box [$iterm getBBox]
  expr {$axis eq "x" ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}
}

set bits [concat [lmap bit {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} {string cat "data\[$bit\]"}] valid]
set pairs 0
set unmatched 0
foreach place $places {
  lassign $place x y
  foreach {dx dy axis from to} {0 1 x n_out s_in 0 1 x n_in s_out 1 0 y e_out w_in 1 0 y e_in w_out} {
    set neighbour [expr {$x + $dx}],[expr {$y + $dy}]
    if {![info exists tile($neighbour)]} continue
    foreach suffix $bits {
      set near [pin_center $tile($x,$y) link_${from}_$suffix $axis]
      set far [pin_center $tile($neighbour) link_${to}_$suffix $axis]
      incr pairs
      if {$near eq {} || $far eq {}} {
        incr unmatched
        miss "tile ($x,$y) link_${from}_$suffix or tile ($neighbour) link_${to}_$suffix is missing"
      } elseif {$near != $far} {
        incr unmatched
        if {$unmatched <= 10} {
          miss "tile ($x,$y) link_${from}_$suffix at $axis = [um $near] um, tile ($neighbour) link_${to}_$suffix at [um $far] um"
        }
      }
    }
  }
}
if {$unmatched} {
  miss "$unmatched of $pairs link pin pairs do not face each other"
} else {
  pass "$pairs link pin pairs between neighbouring tiles face each other"
}

# SCAN CHAINS
# Chain c enters at scan_in[c] straight into tile 2c, runs through the four chains
# of tiles 2c and 2c+1 and then through the top's own scan flops to the gate ahead of
# the scan_out[c] port buffer. Chain 8 runs through the cfg_clk flops alone. Buffers
# and inverters on the way are followed. Every scan flop of the top is on exactly one
# chain, no chain ends on a synchronizer's first stage, and the core chains take
# equal pieces of the top's flops, so their lengths differ by less than eight.
proc tile_number {number} {
  if {$number < 12} {
    return "u_tile_x[expr {$number % 4}]_y[expr {$number / 4}]"
  }
  return "u_tile_x[expr {($number - 12) % 2}]_y[expr {3 + ($number - 12) / 2}]"
}

proc is_repeater {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

# The scan inputs and ports that a net reaches through repeaters, each as a kind,
# a name and, for a flop, its instance.
proc scan_sinks {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && $pin eq "SI"} {
      lappend found [list flop [$inst getName] $inst]
    } elseif {$master eq "cgra_tile" && [string match scan_in* $pin]} {
      lappend found [list tile "[$inst getName]/$pin"]
    } elseif {[string match scan_out_gate_* [$inst getName]] && $pin eq "A"} {
      lappend found [list gate [$inst getName]]
    } elseif {[is_repeater $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[scan_sinks [$output getNet]]
        }
      }
    }
  }
  return $found
}

proc describe {sinks} {
  if {![llength [join $sinks]]} {
    return "nothing"
  }
  join [lmap sink [lrange $sinks 0 3] { lrange $sink 0 1 }] ", "
}

proc net_of_pin {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return ""
  }
  $iterm getNet
}

# Follows the top's flops from a net to the first sink that is not a flop, and
# returns it with the flops passed.
proc follow_flops {net chain} {
  global on_chain
  set flops {}
  while {1} {
    set sinks [scan_sinks $net]
    if {[llength $sinks] != 1} {
      miss "chain $chain: [llength $sinks] scan inputs on one net after [llength $flops] top flops ([describe $sinks])"
      return [list {} $flops]
    }
    lassign [lindex $sinks 0] kind name object
    if {$kind ne "flop"} {
      return [list [lindex $sinks 0] $flops]
    }
    if {[info exists on_chain($name)]} {
      miss "chain $chain: flop $name is already on chain $on_chain($name)"
      return [list {} $flops]
    }
    set on_chain($name) $chain
    lappend flops $object
    set net [net_of_pin $object QN]
    if {$net eq ""} {
      miss "chain $chain: flop $name drives no net"
      return [list {} $flops]
    }
  }
}

set tile_block [open_block $tile_db]
set tile_flops 0
foreach inst [$tile_block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr tile_flops
  }
}

array set on_chain {}
set chain_misses $misses
set core_lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
  set first [tile_number [expr {2 * $chain}]]
  set last [tile_number [expr {2 * $chain + 1}]]
  set sinks [scan_sinks [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  if {$sinks ne [list [list tile "$first/scan_in\[0\]"]]} {
    miss "chain $chain: scan_in\[$chain\] reaches [describe $sinks], not $first scan_in\[0\] alone"
    continue
  }
  set steps {}
  foreach name [list $first $last] {
    foreach k {0 1 2} {
      lappend steps $name $k $name [expr {$k + 1}]
    }
  }
  lappend steps $first 3 $last 0
  set broken 0
  foreach {from k to next} $steps {
    set net [net_of_pin [$block findInst $from] "scan_out\[$k\]"]
    set sinks [expr {$net eq "" ? {} : [scan_sinks $net]}]
    if {$sinks ne [list [list tile "$to/scan_in\[$next\]"]]} {
      miss "chain $chain: $from scan_out\[$k\] reaches [describe $sinks], not $to scan_in\[$next\] alone"
      set broken 1
    }
  }
  set net [net_of_pin [$block findInst $last] "scan_out\[3\]"]
  if {$broken || $net eq ""} {
    miss "chain $chain: no chain from $last scan_out\[3\]"
    continue
  }
  lassign [follow_flops $net $chain] end flops
  if {$end ne [list gate scan_out_gate_$chain]} {
    miss "chain $chain: the top's flops end at [describe [list $end]], not at scan_out_gate_$chain"
    continue
  }
  set gate_net [net_of_pin [$block findInst scan_out_gate_$chain] Y]
  if {$gate_net eq "" || [scan_sinks $gate_net] ne [list [list port "scan_out\[$chain\]"]]} {
    miss "chain $chain: scan_out_gate_$chain does not reach scan_out\[$chain\] alone"
    continue
  }
  if {![llength $flops]} {
    miss "chain $chain: no top flop"
    continue
  }
  if {[string match *sync*stage1* [[lindex $flops end] getName]]} {
    miss "chain $chain ends on a synchronizer's first stage, [[lindex $flops end] getName]"
  }
  set length [expr {[llength $flops] + 2 * $tile_flops}]
  lappend core_lengths $length
  pass "chain $chain: scan_in\[$chain\], $first, $last, [llength $flops] top flops, scan_out\[$chain\]: $length flops"
}

lassign [follow_flops [[$block findBTerm "scan_in\[8\]"] getNet] 8] end flops
if {$end ne [list port "scan_out\[8\]"]} {
  miss "chain 8: the cfg_clk flops end at [describe [list $end]], not at scan_out\[8\]"
} elseif {[string match *sync*stage1* [[lindex $flops end] getName]]} {
  miss "chain 8 ends on a synchronizer's first stage, [[lindex $flops end] getName]"
} else {
  pass "chain 8: scan_in\[8\], [llength $flops] top flops, scan_out\[8\]"
}

set top_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr top_flops
  }
}
if {[array size on_chain] != $top_flops} {
  miss "[array size on_chain] of the top's $top_flops scan flops are on a chain"
}
if {[llength $core_lengths] == 8} {
  set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
  if {$spread >= 8} {
    miss "core chain lengths differ by $spread flops ([join $core_lengths {, }])"
  }
}
if {$misses == $chain_misses} {
  pass "9 scan chains hold all $top_flops scan flops of the top, core chains $tile_flops flops in each tile"
}

if {$misses} {
  puts "FLOORPLAN TOP CHECK FAILED: $misses misses"
  exit 1
}
puts "FLOORPLAN TOP CHECK PASSED"
