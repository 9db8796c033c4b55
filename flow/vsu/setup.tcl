set platform $::env(PLATFORM_DIR)
set kit $::env(KIT_DIR)
set_thread_count $::env(THREADS)

# technology and cell views
read_kit_views

# slow corner, unless a view of another corner is being written
set corner SS
if {[info exists ::env(LIB_CORNER)]} {
  set corner $::env(LIB_CORNER)
}
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    # the fast corner has two SIMPLE views; the older one matches the slow view
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*]] 0]
  }
}
foreach macro {fakeram_256x64 fakeram7_256x32 fakeregfile_128x64} {
  set model [glob -nocomplain $kit/$macro.lib $kit/lib/$macro.lib]
  if {$model == ""} {
    set model $platform/lib/NLDM/$macro.lib
  }
  read_liberty [lindex $model 0]
}

# design
if {[file extension $design_input] == ".v"} {
  read_verilog $design_input
  link_design vsu
} else {
  read_def $design_input
}
read_sdc $::env(FUNC_SDC)

# parasitics
source $platform/setRC.tcl

# cells kept from repair
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# layers; M1 carries only cell pins and rails, M8 and M9 only the grid, and a
# new floorplan sets them once it has tracks
set signal_layers M2-M7
if {[llength [[ord::get_db_block] getTrackGrids]]} {
  set_routing_layers -signal $signal_layers -clock $signal_layers
}

# padding of the listed masters
pad_listed_masters
