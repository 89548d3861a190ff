# TILE PIN PATH CLASSES
# The same searches run in the flat session, where a tile pin is a hierarchical pin, and on
# the top with the tile's Liberty view, where it is a pin of the model. A path into a tile
# ends at the pin in the model and at the register or clock gate behind it when flat.
proc tile_pins {tiles pattern} {
  set pins {}
  foreach tile $tiles {
    lappend pins {*}[get_pins -quiet $tile/$pattern]
  }
  return $pins
}

proc top_registers {pattern} {
  set cells {}
  foreach cell [all_registers -cells] {
    if {[string match $pattern [get_full_name $cell]]} {
      lappend cells $cell
    }
  }
  return $cells
}

# A link hop is searched through the receiving pins alone and kept when it starts in a tile.
# A search through both the sending and the receiving pins, which lie on one net, found no
# setup path in the flat session at SS.
proc tile_pin_classes {tiles} {
  set link_in [tile_pins $tiles link_*_in_*]
  set link_out [tile_pins $tiles link_*_out_*]
  set inbound [top_registers {gen_in\[*\].u_in_adapter.*}]
  set outbound [top_registers {u_out_adapter*}]
  set groups [list \
    link_hop [list -through $link_in] \
    inbound_to_tile [list -from $inbound -through $link_in] \
    tile_to_outbound [list -through $link_out -to $outbound] \
    stall [list -through [tile_pins $tiles stall]] \
    swap [list -through [tile_pins $tiles swap]] \
    configuration [list -through [tile_pins $tiles cfg_*]]]
  dict for {name search} $groups {
    foreach {option objects} $search {
      if {![llength $objects]} {
        error "tile pin class $name: nothing found for $option"
      }
    }
  }
  return $groups
}

# One line per class, with the worst slack of the session's check, and the full path beside
# it. Each search is read out before the next one starts, because OpenSTA frees the paths of
# an earlier search.
proc report_tile_pin_classes {tiles side file} {
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  set channel [open $file w]
  set paths_file [file rootname $file]_paths.rpt
  close [open $paths_file w]
  dict for {name search} [tile_pin_classes $tiles] {
    if {$name eq "link_hop"} {
      lappend search -group_path_count 5000 -endpoint_path_count 1
    }
    set found 0
    foreach path_end [find_timing_paths {*}$search -path_delay $side -sort_by_slack] {
      set start [get_full_name [get_property $path_end startpoint]]
      if {$name ne "link_hop" || [lindex [split $start /] 0] in $tiles} {
        set found 1
        break
      }
    }
    if {!$found} {
      fail "tile pin class $name: no $check path found"
      continue
    }
    set slack [get_property $path_end slack]
    set end [get_full_name [get_property $path_end endpoint]]
    puts $channel [format "%-17s %-5s %8.1f  from %s to %s" $name $check $slack $start $end]
    report_checks -path_delay $side -through [get_pins $start] -to [get_pins $end] \
      -format full_clock_expanded -fields {slew cap input_pins} -digits 1 >> $paths_file
  }
  close $channel
}
