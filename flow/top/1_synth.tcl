yosys -import
source flow/common/platform.tcl

set result_dir $::env(RESULT_DIR)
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
# Standard cells and the hardened tile are read as black boxes first, so that
# the wrappers' cells and the 16 tile instances resolve.
foreach lib $libs {
  read_liberty -lib -overwrite $lib
}
read_liberty -lib -overwrite $::env(TILE_LIB_SS)
read_slang -D SYNTHESIS --keep-hierarchy --top cgra_top {*}$::env(TOP_RTL)
hierarchy -check -top cgra_top
select -assert-count 16 t:cgra_tile

# GENERIC SYNTHESIS
# Modules are mapped apart and flattened afterwards, so that every register
# keeps the instance path that the placement guides query. The top's modules
# are thin around their registers, so little is lost across their boundaries.
synth -top cgra_top -noabc -booth -extra-map +/choices/kogge-stone.v
opt -purge

# FLOPS
# Flops are named after the signal that they drive, within their own module.
yosys rename -wire t:\$_*DFF*
dfflibmap -liberty [lindex [liberty_files ss LVT] end] {*}$dont_use_args
opt

# LOGIC
setundef -zero
abc -D $::env(SYNTH_DELAY_PS) {*}$lib_args {*}$dont_use_args

# ABC's cells have private names, which flatten keeps private, so they would
# lose their instance path and stay out of every placement guide while their
# registers are held in it. Public names before flattening keep the path.
yosys rename -enumerate -pattern cell_% c:*
flatten
opt_clean -purge
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# CHECK AND WRITE
select -assert-count 16 t:cgra_tile
tee -o $result_dir/reports/1_synth_check.rpt check -assert -mapped
tee -o $result_dir/reports/1_synth_stat.rpt stat -top cgra_top {*}$lib_args -liberty $::env(TILE_LIB_SS)
write_verilog -noexpr -noattr -nohex -nodec $result_dir/1_synth.v.partial
file rename -force $result_dir/1_synth.v.partial $result_dir/1_synth.v
