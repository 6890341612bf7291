# ==========================================================================
# settings.tcl  Kit files and settings by flow stage
# ==========================================================================

set design   pendant_xc
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM
set lef_dir  $platform/lef

# ==========================================================================
# Libraries
# ==========================================================================

set flavor_tag {LVT L RVT R SLVT SL}

proc corner_libs {corner flavors} {
  global lib_dir
  set libs {}
  foreach flavor $flavors {
    foreach group {AO INVBUF OA SIMPLE} {
      lappend libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_*.lib.gz]
    }
    lappend libs $lib_dir/asap7sc7p5t_SEQ_${flavor}_${corner}_nldm_220123.lib
  }
  return $libs
}

set macro_masters {fakeregfile_128x64 fakeram7_64x256}
set macro_libs {}
set macro_lefs {}
foreach master $macro_masters {
  lappend macro_libs $lib_dir/$master.lib
  lappend macro_lefs $lef_dir/$master.lef
}

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach flavor {LVT RVT SLVT} {
  lappend cell_lefs $lef_dir/asap7sc7p5t_28_[dict get $flavor_tag $flavor]_1x_220121a.lef
}

set sdc_file constraints/pendant_xc.sdc

# ==========================================================================
# Synthesis
# ==========================================================================

# Logic maps to LVT and RVT; SLVT is left to timing repair.
set synth_flavors {LVT RVT}
set flop_flavor   LVT

# DFFHQx4 has no scan twin, so every flop must come out as DFFHQN.
set synth_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DHL* DLL*}

set clock_gate_cell ICGx1_ASAP7_75t_R
set clock_gate_min_flops 8
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low  {TIELOx1_ASAP7_75t_L L}
set pass_buffer {BUFx2_ASAP7_75t_L A Y}

# ==========================================================================
# Floorplan
# ==========================================================================

set site            asap7sc7p5t
set utilization     0.46
set aspect_ratio    2.0
set aspect_range    {1.8 2.2}
set macro_halo      2.0
set pair_channel    7.5
set cm_channel      13.5
set tap_cell        TAPCELL_ASAP7_75t_R
set tap_distance    25
set signal_layers   {M2 M7}
set pin_layers      {M4 M5}
set supply_pin_layer M9
set reserved_layer  M7
set reserved_every  3

# ==========================================================================
# Power grid
# ==========================================================================

# Macro currents from the clock-pin energy of the views plus the stated
# macro power, at the typical supply.
set supply_voltage 0.7
set macro_current  {fakeregfile_128x64 8.4e-3 fakeram7_64x256 7.7e-3}
set input_activity 0.2

# ==========================================================================
# Placement and repair
# ==========================================================================

set place_density   0.60
set dont_use        {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set repair_flavors  {LVT RVT SLVT}
set slvt_share_max  0.25
set setup_margin    0

# ==========================================================================
# Sessions
# ==========================================================================

# Every OpenROAD stage after the floorplan opens its checkpoint this way.
proc open_checkpoint {odb} {
  global platform sdc_file repair_flavors macro_libs
  set_thread_count $::env(THREADS)
  read_db $odb
  suppress_message STA 1212
  foreach lib [concat [corner_libs SS $repair_flavors] $macro_libs] {
    read_liberty $lib
  }
  set ::env(PXC_TEST_PINS) free
  read_sdc $sdc_file
  source $platform/setRC.tcl
}
