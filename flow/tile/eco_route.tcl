# ECO ROUTING
# Shared by the repair stages that follow the last full routing. Only nets whose pins
# changed, or whose cells moved, lose their wires and are routed again.

proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {concat [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
}

proc eco_snapshot {} {
  set block [ord::get_db_block]
  set ::eco_cells_before [dict create]
  foreach inst [$block getInsts] {
    dict set ::eco_cells_before [$inst getName] [list [$inst getLocation] [$inst getOrient]]
  }
  set ::eco_pins_before [dict create]
  foreach net [$block getNets] {
    dict set ::eco_pins_before [$net getName] [net_pins $net]
  }
}

proc eco_start_route {} {
  remove_fillers
  set_routing_layers -signal $::min_routing_layer-$::max_routing_layer \
    -clock $::min_clock_routing_layer-$::max_routing_layer
  foreach {layer adjustment} $::routing_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental
}

# Every cell that was placed before is locked, swapped ones too, so that only new cells
# and those unlocked by the caller move. The router stopped on a scan-enable pin of an
# untouched net without an access point (DRT-1231) in trials, so the scan-enable nets are
# routed again too. Returns the number of nets routed again and of router violations.
proc eco_finish_route {drc_file {movable {}}} {
  set block [ord::get_db_block]
  set kept {}
  foreach inst [$block getInsts] {
    if {[dict exists $::eco_cells_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"
        && [$inst getName] ni $movable} {
      $inst setPlacementStatus LOCKED
      lappend kept $inst
    }
  }
  detailed_placement
  foreach inst $kept {
    $inst setPlacementStatus PLACED
  }

  set changed_nets {}
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] ni {POWER GROUND}
        && (![dict exists $::eco_pins_before $name] || [dict get $::eco_pins_before $name] ne [net_pins $net])} {
      lappend changed_nets $net
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $::eco_cells_before $name]
        && [dict get $::eco_cells_before $name] eq [list [$inst getLocation] [$inst getOrient]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend changed_nets $net
      }
    }
  }
  foreach inst [$block getInsts] {
    set iterm [$inst findITerm SE]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend changed_nets [$iterm getNet]
    }
  }
  set changed_nets [lsort -unique $changed_nets]
  foreach net $changed_nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental

  # A gap takes fill of its neighbours' implant, so each filler comes in all three Vts.
  filler_placement [concat $::fill_cells [lmap cell $::fill_cells {regsub {_L$} $cell _SL}] \
    [lmap cell $::fill_cells {regsub {_L$} $cell _R}]]
  check_placement -verbose
  global_connect

  detailed_route -output_drc $drc_file -drc_report_iter_step 1 -verbose 1
  if {![design_is_routed]} {
    error "the design has unrouted nets after the repair"
  }
  set violations 0
  if {[file exists $drc_file]} {
    set violations [regexp -all -line {^\s*violation type:} [exec cat $drc_file]]
  }
  return [list [llength $changed_nets] $violations]
}
