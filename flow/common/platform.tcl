set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set site_name asap7sc7p5t

# CORNERS
# SS is the sign-off corner for setup, FF joins it for hold, TT serves power and clock slew.
set corner_tag(ss) SS
set corner_tag(tt) TT
set corner_tag(ff) FF

# THRESHOLD VOLTAGES
set vt_tag(LVT) L
set vt_tag(SLVT) SL
set vt_tag(RVT) R

# LVT gives flops and the clock tree, SLVT is taken only where timing needs it. RVT
# gives the port driver cell of the constraints, and the last repair stage of each
# level swaps cells on short paths to it for hold. The resizer never picks it.
set synth_vts {LVT}
set place_vts {LVT SLVT RVT}

proc cell_lef {vt} {
  return "$::platform_dir/lef/asap7sc7p5t_28_$::vt_tag($vt)_1x_220121a.lef"
}

proc liberty_files {corner vts} {
  set tag $::corner_tag($corner)
  set files {}
  foreach vt $vts {
    foreach group {AO OA SIMPLE} {
      lappend files $::lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_211120.lib.gz
    }
    lappend files $::lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    lappend files $::lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  return $files
}

# DONT USE
# DFFHQx4 has no scan twin, so every flop is mapped to DFFHQN and swapped for SDFH later.
set dont_use_common {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDFL*}
set dont_use_synth [concat $dont_use_common {SDF* ICG*}]
set dont_use_place [concat $dont_use_common {*_ASAP7_75t_R DFFHQN*_SL SDFH*_SL ICG*_SL}]

# OPENROAD SESSION
proc read_platform_lefs {vts} {
  read_lef $::tech_lef
  foreach vt $vts {
    read_lef [cell_lef $vt]
  }
}

proc read_platform_libs {corners vts} {
  suppress_message STA 1212
  define_corners {*}$corners
  foreach corner $corners {
    foreach file [liberty_files $corner $vts] {
      read_liberty -corner $corner $file
    }
  }
}

proc apply_dont_use {} {
  foreach pattern $::dont_use_place {
    set cells [get_lib_cells -quiet */$pattern]
    if {[llength $cells]} {
      set_dont_use $cells
    }
  }
}

proc set_platform_rc {} {
  source $::platform_dir/setRC.tcl
}

proc open_stage {db corners} {
  read_platform_libs $corners $::place_vts
  read_db $db
  apply_dont_use
  set_platform_rc
}

# Writes the database through a temporary name, so that an interrupted stage leaves no output behind.
proc save_stage {db} {
  write_db $db.partial
  file rename -force $db.partial $db
}
