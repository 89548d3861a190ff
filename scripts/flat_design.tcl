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

# PORT BUDGET REFERENCE
# The SDC counts every port budget from the register nearest the mean clock arrival, which
# the sign-off helper measures over every register that the session sees. Sign-off sees the
# tiles as macros, so its mean is that of the top's own registers. Here the tiles' registers
# would outnumber the top's and move the reference into a tile (hold -5.0 ps on the stream
# inputs at FF), so they are dropped from the measurement as soon as the SDC sources the helper.
proc mean_arrival_ps {pins} {
  set times [concat {*}[lmap corners [dict values $pins] {dict values $corners}]]
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times] * 1e12}]
}

proc top_registers_only {command code result operation} {
  if {[info commands ::clock_arrival::latencies] eq ""
      || [string match *every_latency* [info body ::clock_arrival::latencies]]} {
    return
  }
  if {[info commands ::clock_arrival::every_latency] ne ""} {
    rename ::clock_arrival::every_latency {}
  }
  rename ::clock_arrival::latencies ::clock_arrival::every_latency
  proc ::clock_arrival::latencies {{skip {}}} {
    set kept {}
    dict for {clock pins} [every_latency $skip] {
      set top_pins [dict filter $pins script {pin corners} {
        expr {[lindex [split [sta::get_full_name $pin] /] 0] ni $::tiles}
      }]
      if {![dict size $top_pins]} {
        error "no register of the top is clocked by $clock"
      }
      dict set kept $clock $top_pins
      if {![dict exists $::budget_means $clock]} {
        dict set ::budget_means $clock [::mean_arrival_ps $top_pins]
        puts [format "note: %s mean arrival %.1f ps over %d registers of the top, %.1f ps over all %d" \
          $clock [::mean_arrival_ps $top_pins] [dict size $top_pins] [::mean_arrival_ps $pins] [dict size $pins]]
      }
    }
    return $kept
  }
}

# CONSTRAINTS
set ::clock_tree_built 1
set budget_means {}
trace add execution source leave top_registers_only
read_sdc $::env(TOP_SDC)
trace remove execution source leave top_registers_only
set_propagated_clock [all_clocks]

if {![dict size $budget_means]} {
  fail "the port budgets were not measured over the top's registers"
}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock reference
  if {[lindex [split $reference /] 0] in $tiles} {
    fail "port budgets of $clock count from $reference, inside a tile"
  } else {
    puts "note: port budgets of $clock count from $reference"
  }
}
