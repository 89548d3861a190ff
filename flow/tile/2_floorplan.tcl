source flow/common/platform.tcl
source $::env(TILE_SETTINGS)

set result_dir $::env(RESULT_DIR)

read_platform_lefs $place_vts
read_platform_libs ss $place_vts
read_verilog $result_dir/1_synth.v
link_design cgra_tile
apply_dont_use

# CELL AREA
# Every flop is counted at the area of its scan twin, because the swap to SDFH comes
# after the floorplan and the utilization target holds for the scan netlist.
set db [ord::get_db]
set block [ord::get_db_block]
set cell_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQN(x[0-9])_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set master [$db findMaster SDFH${drive}_ASAP7_75t_$vt]
    incr flops
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
}

# DIE
# The height is rounded to whole steps first and the width then absorbs the remainder,
# since a width step costs far less utilization than a height step.
proc round_to {value step} {
  return [expr {round($value / $step) * $step}]
}
set core_target [expr {$cell_area / $target_utilization}]
set core_side [expr {sqrt($core_target)}]
set die_height [round_to [expr {$core_side + 2 * $core_margin}] $die_height_step]
set core_height [expr {$die_height - 2 * $core_margin}]
set die_width [round_to [expr {$core_target / $core_height + 2 * $core_margin}] $die_width_step]
set core_width [expr {$die_width - 2 * $core_margin}]
set utilization [expr {$cell_area / ($core_width * $core_height)}]
set aspect [expr {max($die_width, $die_height) / min($die_width, $die_height)}]

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
  -site $site_name
source $platform_dir/openRoad/make_tracks.tcl

set logic_cells [llength [$block getInsts]]
set report [open $result_dir/reports/2_floorplan.rpt w]

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# UNIT GUIDES
# Regions in the global placer are hard: members stay inside and other cells stay out.
# They shape global placement only and are removed before repair and legalization.
proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc is_register {inst} {
  return [regexp {^(DFF|SDF|ICG|DLL|DHL)} [[$inst getMaster] getName]]
}

proc cell_area {inst} {
  set master [$inst getMaster]
  return [expr {[$master getWidth] * [$master getHeight] / 1e6}]
}

# Adds the combinational fan-in of the seeds, up to registers, ports and claimed cells.
proc grow_fan_in {seeds} {
  global claimed
  set members $seeds
  set queue $seeds
  while {[llength $queue]} {
    set queue [lassign $queue inst]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
          continue
        }
        set source [$driver getInst]
        if {[info exists claimed($source)] || [is_register $source] || [[$source getMaster] getType] ne "CORE"} {
          continue
        }
        set claimed($source) 1
        lappend members $source
        lappend queue $source
      }
    }
  }
  return $members
}

set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
set core_dx [expr {$core_x1 - $core_x0}]
set core_dy [expr {$core_y1 - $core_y0}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set guide_failures 0
set boxes {}
foreach {unit patterns center ratio} $unit_guides {
  set seeds {}
  foreach inst [$block getInsts] {
    if {[info exists claimed($inst)]} {
      continue
    }
    set name [plain_name $inst]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set claimed($inst) 1
        lappend seeds $inst
        break
      }
    }
  }
  if {![llength $seeds]} {
    puts "ERROR: unit guide $unit matches no instance ($patterns)"
    incr guide_failures
    continue
  }
  set members [grow_fan_in $seeds]
  set member_area 0.0
  foreach inst $members {
    set member_area [expr {$member_area + [cell_area $inst]}]
  }

  # Box from the area, centerd where the data flow wants the unit, in whole rows
  set box_area [expr {$member_area / $guide_density * 1e6}]
  set height [expr {round(sqrt($box_area / $ratio) / $row_height) * $row_height}]
  set width [expr {round($box_area / $height)}]
  lassign $center fx fy
  set x0 [expr {max($core_x0, min($core_x1 - $width, round($core_x0 + $fx * $core_dx - $width / 2.0)))}]
  set y0 [expr {$core_y0 + round(($fy * $core_dy - $height / 2.0) / $row_height) * $row_height}]
  set y0 [expr {max($core_y0, min($core_y1 - $height, $y0))}]
  set x1 [expr {$x0 + $width}]
  set y1 [expr {$y0 + $height}]
  foreach {other box} $boxes {
    lassign $box ox0 oy0 ox1 oy1
    if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
      puts "ERROR: unit guide $unit overlaps $other"
      incr guide_failures
    }
  }
  lappend boxes $unit [list $x0 $y0 $x1 $y1]

  set region [odb::dbRegion_create $block $unit]
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $unit]
  foreach inst $members {
    $group addInst $inst
  }
  puts $report [format "guide %-8s %5d registers %6d cells %7.1f um2 in (%.2f %.2f) (%.2f %.2f)" \
    $unit [llength $seeds] [llength $members] $member_area \
    [expr {$x0 / 1e3}] [expr {$y0 / 1e3}] [expr {$x1 / 1e3}] [expr {$y1 / 1e3}]]
}

# REPORT
puts $report [format "cells %d, flops %d, cell area with scan flops %.1f um2" $logic_cells $flops $cell_area]
puts $report [format "die %.3f x %.3f um, core %.3f x %.3f um, aspect %.3f" $die_width $die_height $core_width $core_height $aspect]
puts $report [format "utilization %.2f%% (target %.1f%%)" [expr {100 * $utilization}] [expr {100 * $target_utilization}]]
close $report
puts [exec cat $result_dir/reports/2_floorplan.rpt]

if {$guide_failures || $aspect > $max_aspect || abs($utilization - $target_utilization) > $utilization_tolerance} {
  puts "ERROR: floorplan misses its targets"
  exit 1
}
save_stage $result_dir/2_floorplan.odb
