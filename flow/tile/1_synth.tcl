yosys -import
source flow/common/platform.tcl

set result_dir $::env(RESULT_DIR)
set delay_target $::env(SYNTH_DELAY_PS)
set libs [liberty_files ss $synth_vts]

set lib_args {}
foreach lib $libs {
  lappend lib_args -liberty $lib
}
set dont_use_args {}
foreach pattern $dont_use_synth {
  lappend dont_use_args -dont_use $pattern
}

# READ
# The cells are read as black boxes first, so that the wrappers' instances resolve.
foreach lib $libs {
  read_liberty -lib -overwrite $lib
}
read_slang --keep-hierarchy --top cgra_tile {*}$::env(TILE_RTL)
hierarchy -check -top cgra_tile

# HIERARCHY
# The register file keeps its boundary, so that its read and write ports can be named in timing.
setattr -mod -set keep_hierarchy 1 cgra_regfile*
select -assert-min 1 A:keep_hierarchy

# GENERIC SYNTHESIS
# No full-adder map and no early abc: at this size the delay-driven mapping below, on
# Kogge-Stone carries and Booth products, was faster than the FAx1/HAxp5 cells.
synth -top cgra_tile -noabc -booth -extra-map +/choices/kogge-stone.v

# FLOPS
# Flops are mapped and named after the signal they drive while each module is still
# separate, so that flattening prefixes them with the instance path that the floorplan queries.
yosys rename -wire
dfflibmap -liberty [lindex [liberty_files ss LVT] end] {*}$dont_use_args
opt
flatten
opt -purge

# LOGIC
setundef -zero
abc -D $delay_target {*}$lib_args {*}$dont_use_args
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# CHECK AND WRITE
tee -o $result_dir/reports/1_synth_check.rpt check -assert -mapped
tee -o $result_dir/reports/1_synth_stat.rpt stat -top cgra_tile {*}$lib_args
write_verilog -noexpr -noattr -nohex -nodec $result_dir/1_synth.v.partial
file rename -force $result_dir/1_synth.v.partial $result_dir/1_synth.v
