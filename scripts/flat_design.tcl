# LIBRARIES AND NETLISTS
foreach file [liberty_files $corner $place_vts] {
  read_liberty $file
}
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design cgra_top

set tiles [lsort [lmap tile [get_cells -filter "ref_name == cgra_tile" *] {get_full_name $tile}]]
if {[llength $tiles] != 16} {
  fail "[llength $tiles] instances of cgra_tile in the top netlist, 16 expected"
}
if {[get_lib_cells -quiet */cgra_tile] ne ""} {
  fail "cgra_tile is linked from a Liberty model instead of its netlist"
}

# PARASITICS
# A net that crosses a tile pin is held in both files. OpenSTA joins the two at the pin
# when the top's SPEF comes first and each tile's is read below its instance. The top's
# SPEF must never be read again afterwards, because that replaces every joined net with
# the top's segment alone.
read_spef $::env(TOP_SPEF)
foreach tile $tiles {
  read_spef -path $tile $::env(TILE_SPEF)
}

# ANNOTATION
# Every driver with a load must reach each of its loads through the SPEF's resistors.
# A driver without parasitics passes only when it has no load at all, as with the
# clock tree's dummy loads and outputs whose loads repair took away. The session stops
# here on a miss, because slacks on a partly annotated design are not flat timing.
set annotation_file $::env(OUT_DIR)/annotation_$corner.rpt
report_parasitic_annotation -report_unannotated > $annotation_file

set counts {}
set section ""
set unannotated {}
set partly {}
set channel [open $annotation_file]
while {[gets $channel line] >= 0} {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count section]} {
    dict set counts $section $count
  } elseif {$section eq "unannotated" && [regexp {^ (\S+)$} $line -> name]} {
    lappend unannotated $name
  } elseif {$section eq "partially unannotated" && [regexp {^ (\S+)$} $line -> name]} {
    lappend partly $name
  } elseif {$section eq "" || ![regexp {^(  \S+)?$} $line]} {
    fail "unparsed line in $annotation_file: $line"
  }
}
close $channel
if {[dict size $counts] != 2
    || [dict get $counts unannotated] != [llength $unannotated]
    || [dict get $counts "partially unannotated"] != [llength $partly]} {
  fail "annotation counts in $annotation_file do not match their lists"
}
if {[llength $partly]} {
  fail "[llength $partly] drivers are only partly annotated, first [lindex $partly 0], listed in $annotation_file"
}

set no_load_file $::env(OUT_DIR)/no_load_$corner.rpt
set no_load [open $no_load_file w]
set reasons {}
foreach name $unannotated {
  set pin [sta::find_pin $name]
  if {$pin in {"" NULL}} {
    fail "unannotated driver $name not found in the netlist"
    continue
  }
  set loads 0
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  while {[$edges has_next]} {
    if {[[$edges next] role] eq "wire"} {
      incr loads
    }
  }
  $edges finish
  if {$loads} {
    fail "driver $name has $loads loads and no parasitics"
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net in {"" NULL}} {
    set kind "whose output is not connected"
    set reason "output not connected"
  } else {
    set kind "whose net has no load"
    set reason "net [get_full_name $net] has no load"
  }
  dict incr reasons $kind
  puts $no_load [format "%-60s %-22s %s" $name [get_property [get_cells -of_objects $pin] ref_name] $reason]
}
close $no_load
dict for {kind count} $reasons {
  puts "note: $count drivers without parasitics $kind, listed in $no_load_file"
}
puts "note: [llength $partly] drivers partly annotated"

if {$failures} {
  puts "FAIL: flat timing stopped before the constraints, $failures failures"
  exit 1
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
