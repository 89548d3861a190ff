source flow/top/load.tcl
open_top_stage $result_dir/3_pins.odb

set block [ord::get_db_block]
set notch [[lindex [$block getBlockages] 0] getBBox]
set die [$block getDieArea]

proc tile_box {x y} {
  [[ord::get_db_block] findInst u_tile_x${x}_y${y}] getBBox
}

proc microns {dbu} { ord::dbu_to_microns $dbu }

# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS
global_connect

# STRAP PLACES
# M7 pairs repeat eight times per tile pitch, so that every vertical channel
# holds one pair at the same place and its rails reach M7 there. The strips
# along the west and east die edges get a pair of their own.
set strap_width 0.544
set strap_spacing 0.544
set pair_width [expr {2 * $strap_width + $strap_spacing}]
set tile_pitch_x [expr {[[tile_box 1 0] xMin] - [[tile_box 0 0] xMin]}]
set m7_pitch [expr {$tile_pitch_x / 8}]
set channel_center [expr {([[tile_box 0 0] xMax] + [[tile_box 1 0] xMin]) / 2}]
set m7_offset [microns [expr {($channel_center - [ord::microns_to_dbu [expr {$pair_width / 2}]]) % $m7_pitch}]]
set west_strip [microns [expr {[[tile_box 0 0] xMin] / 2}]]
set east_strip [microns [expr {([[tile_box 3 0] xMax] + [$die xMax]) / 2}]]

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M7 -width $strap_width -spacing $strap_spacing \
  -pitch [microns $m7_pitch] -offset $m7_offset
foreach center [list $west_strip $east_strip] {
  add_pdn_stripe -grid core -layer M7 -width $strap_width -spacing $strap_spacing \
    -pitch [microns $tile_pitch_x] -offset [expr {$center - $pair_width / 2}] -number_of_straps 1
}

# The SoC feeds M9 at bumps on a 50 um pitch, one of each supply every 50 um
# along a strap, so the M8 and M9 pairs repeat every 25 um.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 25.0 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 25.0 -offset 5.0

add_pdn_connect -grid core -layers {M1 M2}
# The stack from the rails to the M7 straps ends in a V6 array, whose default cuts
# stand 34 nm apart against the 45 nm of the V6 spacing rule.
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
# pdngen's default cut arrays break the V8 spacing rule.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# TILE GRID
# The tiles' M6 supply pins meet the M7 straps that cross them. pdngen's
# default V6 arrays stand too close for the spacing rule, hence the cut pitch.
define_pdn_grid -macro -cells cgra_tile -name tile -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch 0.078

pdngen

# REPORT
set file [open $report_dir/4_pdn.rpt w]
puts $file "M7 pitch [microns $m7_pitch] um, offset $m7_offset um, edge pairs at $west_strip and $east_strip um"
close $file
check_power_grid -net VDD
check_power_grid -net VSS

save_stage $result_dir/4_pdn.odb
