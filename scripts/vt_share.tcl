set top_db $::env(TOP_DB)
set tile_db $::env(TILE_DB)
set report_file $::env(REPORT)
set slvt_percent 32
set tile_count 16

foreach file [list $top_db $tile_db] {
  if {![file exists $file]} {
    puts "VT FAIL: missing $file"
    exit 1
  }
}

proc open_block {file} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  return [[$db getChip] getBlock]
}

# CELL COUNTS
# Taps, fillers and decaps carry no logic and are left out, as the netlist leaves them
# out. Any other master without a threshold suffix stops the check.
proc count_cells {block} {
  set count {L 0 SL 0 R 0 blocks {}}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {$type in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* $type]} {
      continue
    }
    if {$type eq "BLOCK"} {
      dict lappend count blocks [$master getName]
      continue
    }
    if {![regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> vt]} {
      error "VT FAIL: [$inst getName] is a [$master getName] of no known threshold"
    }
    dict incr count $vt
  }
  return $count
}

set tile [count_cells [open_block $tile_db]]
set top [count_cells [open_block $top_db]]
if {[llength [dict get $tile blocks]]} {
  puts "VT FAIL: the tile holds blocks ([lsort -unique [dict get $tile blocks]])"
  exit 1
}
set blocks [dict get $top blocks]
if {[llength $blocks] != $tile_count || [lsort -unique $blocks] ne "cgra_tile"} {
  puts "VT FAIL: the top holds [llength $blocks] blocks ([lsort -unique $blocks]), expected $tile_count cgra_tile"
  exit 1
}

set design {}
foreach vt {L SL R} {
  dict set design $vt [expr {$tile_count * [dict get $tile $vt] + [dict get $top $vt]}]
}

# SHARES
set failures 0
set report [open $report_file w]
set header [format "%-26s %8s %8s %8s %6s %8s %8s" level cells LVT SLVT RVT SLVT% "at most"]
puts $report $header
puts $header
foreach {level count} [list cgra_tile $tile "cgra_top, own cells" $top "design, 16 tiles and top" $design] {
  set cells [expr {[dict get $count L] + [dict get $count SL] + [dict get $count R]}]
  if {!$cells} {
    puts "VT FAIL: $level has no cells"
    exit 1
  }
  set share [expr {double([dict get $count SL]) / $cells}]
  set most [expr {$slvt_percent * $cells / 100}]
  set line [format "%-26s %8d %8d %8d %6d %7.3f%% %8d" $level $cells [dict get $count L] [dict get $count SL] \
    [dict get $count R] [expr {100 * $share}] $most]
  puts $report $line
  puts $line
  if {[dict get $count SL] > $most} {
    puts "VT FAIL: $level has [dict get $count SL] SLVT cells of $cells, over ${slvt_percent}% ($most)"
    incr failures
  }
}
close $report

if {$failures} {
  exit 1
}
puts "VT PASS: SLVT at most ${slvt_percent}% of cells at every level"
