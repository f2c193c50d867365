# ASAP7 libraries, views and cell choices shared by every level

if {[info exists ::env(FLOW_HOME)]} {
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
} else {
  set platform_dir /opt/orfs/flow/platforms/asap7
}
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

# Threshold flavours
# LVT comes first so that flops, taps and tie cells default to it. SLVT is
# allowed but capped at a quarter of the cells by the specification.
set vt_flavours {LVT RVT SLVT}
set vt_suffix [dict create LVT L RVT R SLVT SL]

proc corner_libs {corner} {
  global lib_dir vt_flavours
  set libs {}
  foreach vt $vt_flavours {
    # The kit ships a second SIMPLE_RVT_FF release (250407); take the 211120
    # release everywhere so that every corner reads one set of cells.
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend libs $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${release}.lib.gz
    }
    lappend libs {*}[glob $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
  }
  return $libs
}

set slow_libs [corner_libs SS]
set fast_libs [corner_libs FF]
set typical_libs [corner_libs TT]

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vt_flavours {
  lappend cell_lefs $lef_dir/asap7sc7p5t_28_[dict get $vt_suffix $vt]_1x_220121a.lef
}

proc macro_lef {name} { return $::lef_dir/$name.lef }
proc macro_lib {name} { return $::lib_dir/$name.lib }

# Cells kept out of the netlist
# Every flop must have a scan twin (DFFHQN -> SDFH), so Q-output, negative-edge,
# set/reset and latch cells are barred. Scan flops and clock gates come only
# from the scan step and the clock gate wrapper. The fractional-drive cells
# have poor pin access on M1.
set dont_use_cells {
  *x1p*_ASAP7*
  *xp*_ASAP7*
  SDF*
  ICG*
  DFFHQx4*
  DFFLQ*
  DFFASRHQN*
  DHL*
  DLL*
}

set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set make_tracks_script $platform_dir/openRoad/make_tracks.tcl
set rc_script $platform_dir/setRC.tcl
