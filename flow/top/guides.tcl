set block [ord::get_db_block]

proc tile_box {x y} {
  [[ord::get_db_block] findInst u_tile_x${x}_y${y}] getBBox
}

set notch [[lindex [$block getBlockages] 0] getBBox]

# CHANNEL CROSSINGS
# The crossing at the south-west corner of grid place (X,Y), stretched west
# and east along its east-west channel. The place itself may be in the
# notch. The placer takes a region as one rectangle, so the guide follows one
# channel only.
proc crossing {x y reach} {
  set west [[tile_box [expr {$x - 1}] [expr {$y - 1}]] xMax]
  set south [[tile_box [expr {$x - 1}] [expr {$y - 1}]] yMax]
  set east [[tile_box $x [expr {$y - 1}]] xMin]
  set north [[tile_box [expr {$x - 1}] $y] yMin]
  list [expr {$west - $reach}] $south [expr {$east + $reach}] $north
}

# REGIONS
# Each entry is a name, its box and the instances placed in it. The hub holds
# the sequencer, the loader, the core side of the register port, stage 1 and
# the core reset synchronizer, whose output reaches all of them and the
# adapters. Each stage-2 bank sits in the east-west channel at the middle of
# its tiles, which carry their control pins on their south edges; group 3's
# two tiles meet at the crossing east of the hub. The adapters fill the
# channels along the notch's inner edges, and the cfg side of the register
# port with its reset synchronizer sits at the south edge under the channel
# that leads to the hub.
set hub_reach [ord::microns_to_dbu 45]
set bank_reach [ord::microns_to_dbu 30]
set south_strip_top [[tile_box 1 0] yMin]
set port_center [expr {([[tile_box 1 0] xMax] + [[tile_box 2 0] xMin]) / 2}]
set port_span [ord::microns_to_dbu 45]
set die [$block getDieArea]

set guides [list \
  hub [crossing 2 2 $hub_reach] {u_sequencer.* u_loader.* u_csr_core.* u_dist_hub.* u_core_reset_sync.*} \
  group0 [crossing 1 1 $bank_reach] {u_dist_group0.*} \
  group1 [crossing 3 1 $bank_reach] {u_dist_group1.*} \
  group2 [crossing 1 3 $bank_reach] {u_dist_group2.*} \
  group3 [crossing 3 2 $bank_reach] {u_dist_group3.*} \
  group4 [crossing 1 4 $bank_reach] {u_dist_group4.*} \
  streams_south [list [[tile_box 2 2] xMin] [[tile_box 2 2] yMax] [$die xMax] [$notch yMin]] \
    {gen_in[0].u_in_adapter.* gen_in[1].u_in_adapter.* u_out_adapter0.*} \
  streams_west [list [[tile_box 1 3] xMax] [[tile_box 1 3] yMin] [$notch xMin] [$die yMax]] \
    {gen_in[2].u_in_adapter.* gen_in[3].u_in_adapter.* u_out_adapter1.*} \
  register_port [list [expr {$port_center - $port_span}] [$die yMin] [expr {$port_center + $port_span}] $south_strip_top] \
    {u_csr_cfg.* u_cfg_reset_sync.*} \
]

# The report gives each region's cell area against the row area inside it,
# which is what global placement has to spread the cells over.
proc row_area {box} {
  lassign $box x0 y0 x1 y1
  set area 0
  foreach row [[ord::get_db_block] getRows] {
    set row_box [$row getBBox]
    set width [expr {min($x1, [$row_box xMax]) - max($x0, [$row_box xMin])}]
    set height [expr {min($y1, [$row_box yMax]) - max($y0, [$row_box yMin])}]
    if {$width > 0 && $height > 0} {
      set area [expr {$area + double($width) * $height}]
    }
  }
  return $area
}

proc blocked_area {box} {
  lassign $box x0 y0 x1 y1
  set area 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isCore]} continue
    set placement [$inst getPlacementStatus]
    if {$placement ni {FIRM LOCKED}} continue
    set inst_box [$inst getBBox]
    set width [expr {min($x1, [$inst_box xMax]) - max($x0, [$inst_box xMin])}]
    set height [expr {min($y1, [$inst_box yMax]) - max($y0, [$inst_box yMin])}]
    if {$width > 0 && $height > 0} {
      set area [expr {$area + double($width) * $height}]
    }
  }
  return $area
}

set dbu_area [expr {double([ord::microns_to_dbu 1.0]) ** 2}]
set file [open $report_dir/6_place_guides.rpt w]
puts $file [format "%-14s %9s %9s %9s %6s" region "box um2" "free um2" "cell um2" share]
foreach {name box patterns} $guides {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  set cell_area 0
  foreach pattern $patterns {
    set members [get_cells -quiet $pattern]
    if {![llength $members]} {
      error "placement guide $name: no instance matches $pattern"
    }
    foreach cell $members {
      set inst [sta::sta_to_db_inst $cell]
      $group addInst $inst
      set master [$inst getMaster]
      set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  lassign $box x0 y0 x1 y1
  set box_area [expr {double($x1 - $x0) * ($y1 - $y0)}]
  set free_area [expr {[row_area $box] - [blocked_area $box]}]
  puts $file [format "%-14s %9.1f %9.1f %9.1f %5.1f%%" $name [expr {$box_area / $dbu_area}] \
    [expr {$free_area / $dbu_area}] [expr {$cell_area / $dbu_area}] [expr {100.0 * $cell_area / $free_area}]]
}
close $file
