# ASAP7 platform

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set site_name asap7sc7p5t
set row_height 0.270
set site_width 0.054

# Corners and their operating points
set corner_names {SS TT FF}
array set corner_volts {SS 0.63 TT 0.70 FF 0.77}
array set corner_temps {SS 100 TT 25 FF 0}

# Cell-name suffixes of the threshold flavours
array set vt_suffix {LVT L RVT R SLVT SL}

proc cell_lefs {vts} {
  set lefs {}
  foreach vt $vts {
    lappend lefs $::platform_dir/lef/asap7sc7p5t_28_$::vt_suffix($vt)_1x_220121a.lef
  }
  return $lefs
}

proc cell_libs {corner vts} {
  set libs {}
  foreach vt $vts {
    foreach group {AO OA SIMPLE} {
      lappend libs $::lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
    }
    lappend libs $::lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    lappend libs $::lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $libs
}

proc seq_lib {corner vt} {
  return $::lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}

# Name a kit cell in a given flavour
proc vt_cell {base vt} {
  return ${base}_ASAP7_75t_$::vt_suffix($vt)
}

# Cells kept out of mapping and repair
# The x1p and xp cells are barred by the platform to ease congestion. DFFHQx4 has
# no scan twin, so flops map to DFFHQN and are swapped to SDFH at floorplan.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQ*_ASAP7* DHL*_ASAP7* DLL*_ASAP7*}
set synth_dont_use_cells [concat $dont_use_cells {SDF*_ASAP7* ICG*_ASAP7*}]

# Macro views that the kit ships
proc macro_lef {name} {
  return $::platform_dir/lef/$name.lef
}

proc macro_lib {name} {
  return $::lib_dir/$name.lib
}

# Macro views of one corner
proc corner_views {libs corner} {
  return [lmap lib $libs {string map [list %CORNER% $corner] $lib}]
}

# Layer stack
set tracks_script $platform_dir/openRoad/make_tracks.tcl
set rc_script $platform_dir/setRC.tcl
