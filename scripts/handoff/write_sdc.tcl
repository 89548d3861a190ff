source flow/common/platform.tcl

set design $::env(DESIGN)
set spef $::env(SPEF)
set output $::env(OUTPUT)

# LIBRARIES
# Each level is read with the corners of its own final stage, since the mean clock
# arrival behind every port delay is chosen over the corners that are loaded.
if {$design eq "cgra_tile"} {
  set corners {ss tt ff}
  read_platform_libs $corners $place_vts
} else {
  set corners {ss ff}
  read_platform_libs $corners $place_vts
  foreach corner $corners {
    read_liberty -corner $corner $::env(TILE_LIB_[string toupper $corner])
  }
}

# DESIGN
read_db $::env(DB)
if {[[ord::get_db_block] getName] ne $design} {
  puts "ERROR: $::env(DB) holds [[ord::get_db_block] getName], not $design"
  exit 1
}

# CONSTRAINTS
# The SDC sets its loads after the first parasitics, so the SPEF is read again once the
# SDC is in, as the final stage does.
foreach corner $corners {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
foreach corner $corners {
  read_spef -corner $corner $spef
}

# OUTPUT
# write_sdc gives no units, and the kit's Liberty sets the session to ps and fF, so
# the file says so in its first line.
write_sdc -no_timestamp $output.body
set body [open $output.body]
set text [read $body]
close $body
file delete $output.body
set target [open $output.partial w]
puts $target "# Times in ps, capacitances in fF. Written from $::env(DB) with $::env(MODE_SDC)."
puts -nonewline $target $text
close $target
file rename -force $output.partial $output
