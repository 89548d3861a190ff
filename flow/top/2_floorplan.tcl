source flow/top/load.tcl

# READ
read_platform_libs {ss ff} $place_vts
read_tile_libs
read_platform_lefs $place_vts
read_lef $::env(TILE_LEF)
read_verilog $result_dir/1_synth.v
link_design cgra_top
read_sdc constraints/cgra_top.func.sdc

set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]

# TILE GRID
# Tile origins must land on the site and row grid and on the tracks of the
# tile's pin layers, so that the link pins of neighbouring tiles face each
# other on tracks. The pitch is the largest one on that grid that leaves a
# channel of at most 12 um.
proc gcd {a b} {
  while {$b} { lassign [list $b [expr {$a % $b}]] a b }
  return $a
}

proc lcm {a b} { expr {$a / [gcd $a $b] * $b} }

set tile_master [$db findMaster cgra_tile]
set tile_width [$tile_master getWidth]
set tile_height [$tile_master getHeight]

foreach lib [$db getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} break
}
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

set channel_limit [ord::microns_to_dbu 12.0]
set margin_target [ord::microns_to_dbu 6.0]
set pitch_x [expr {($tile_width + $channel_limit) / $grid_x * $grid_x}]
set pitch_y [expr {($tile_height + $channel_limit) / $grid_y * $grid_y}]
set margin_x [expr {round(double($margin_target) / $grid_x) * $grid_x}]
set margin_y [expr {round(double($margin_target) / $grid_y) * $grid_y}]
set die_width [expr {2 * $margin_x + 3 * $pitch_x + $tile_width}]
set die_height [expr {2 * $margin_y + 4 * $pitch_y + $tile_height}]

# The notch is the place of tiles (2,3) to (3,4), so the channels along its
# inner edges keep their full width for the stream adapters.
set notch_x [expr {$margin_x + 2 * $pitch_x}]
set notch_y [expr {$margin_y + 3 * $pitch_y}]

# DIE AND ROWS
# The core stays two rows clear of the die's south and north edges, and rows
# stop short of the notch, so that no supply rail lies on a boundary where
# its vias would be cut.
set row_halo_x [expr {8 * [$site getWidth]}]
set row_halo_y [expr {2 * [$site getHeight]}]
set die [list 0 0 [ord::dbu_to_microns $die_width] [ord::dbu_to_microns $die_height]]
set core [list 0 [ord::dbu_to_microns $row_halo_y] [ord::dbu_to_microns $die_width] [ord::dbu_to_microns [expr {$die_height - $row_halo_y}]]]
initialize_floorplan -die_area $die -core_area $core -site $site_name
source $platform_dir/openRoad/make_tracks.tcl

foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $notch_y - $row_halo_y} continue
  set name [$row getName]
  set origin [$row getOrigin]
  set sites [expr {($notch_x - $row_halo_x - [lindex $origin 0]) / [$site getWidth]}]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites [$site getWidth]
}

# TILES
for {set y 0} {$y < 5} {incr y} {
  for {set x 0} {$x < 4} {incr x} {
    if {$x >= 2 && $y >= 3} continue
    set tile [$block findInst u_tile_x${x}_y${y}]
    if {$tile eq "NULL" || [[$tile getMaster] getName] ne "cgra_tile"} {
      error "tile u_tile_x${x}_y${y} not found"
    }
    $tile setOrient R0
    $tile setOrigin [expr {$margin_x + $x * $pitch_x}] [expr {$margin_y + $y * $pitch_y}]
    $tile setPlacementStatus FIRM
  }
}

# NOTCH BLOCKAGES
# The feature-map buffer partition owns the notch: no cell and no wire of
# any layer may enter it.
odb::dbBlockage_create $block $notch_x $notch_y $die_width $die_height
foreach layer [$tech getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    odb::dbObstruction_create $block $layer $notch_x $notch_y $die_width $die_height
  }
}

# TAPS
# The halo keeps cells clear of the tiles' edges, where the link pins are reached.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 0.864 -halo_width_y 0.54

# REPORT
set file [open $report_dir/2_floorplan_outline.rpt w]
foreach {label value} [list \
    "tile width" $tile_width "tile height" $tile_height \
    "grid x" $grid_x "grid y" $grid_y \
    "tile pitch x" $pitch_x "tile pitch y" $pitch_y \
    "channel x" [expr {$pitch_x - $tile_width}] "channel y" [expr {$pitch_y - $tile_height}] \
    "edge margin x" $margin_x "edge margin y" $margin_y \
    "die width" $die_width "die height" $die_height \
    "notch x" $notch_x "notch y" $notch_y \
    "notch width" [expr {$die_width - $notch_x}] "notch height" [expr {$die_height - $notch_y}]] {
  puts $file [format "%-16s %10.3f um" $label [ord::dbu_to_microns $value]]
}
close $file
report_stage 2_floorplan

save_stage $result_dir/2_floorplan.odb
