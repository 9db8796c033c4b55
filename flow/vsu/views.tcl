source $::env(FLOW_DIR)/lib/flow.tcl
set platform $::env(PLATFORM_DIR)
set kit $::env(KIT_DIR)
set views $::env(BUILD_DIR)/views
set corner $::env(LIB_CORNER)
set_thread_count $::env(THREADS)

# cell views of this corner alone; the slow names map onto the corner's as in
# the flow's scenes, because a glob of the fast corner also finds a second
# SIMPLE RVT library, whose delays would win
read_kit_views
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set slow [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*]] 0]
    read_liberty [string map [list _SS_ _${corner}_] $slow]
  }
}
foreach macro {fakeram_256x64 fakeram7_256x32 fakeregfile_128x64} {
  set model [glob -nocomplain $kit/$macro.lib $kit/lib/$macro.lib]
  if {$model == ""} {
    set model $platform/lib/NLDM/$macro.lib
  }
  read_liberty [lindex $model 0]
}

# routed block; the parasitics are read again after the constraints, whose
# port loads are otherwise timed without them
read_def $::env(BUILD_DIR)/6_final.def
read_spef $::env(BUILD_DIR)/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
read_spef $::env(BUILD_DIR)/6_final.spef

# constraints of a mode, with the reference pins of the port budgets written out
if {![info exists ::env(VIEW_MODEL)]} {
  write_sdc -no_timestamp $views/[file tail $::env(VIEW_SDC)]
  exit
}

# timing model of the corner
set library $views/vsu_$corner.lib
write_timing_model -library_name vsu_$corner $library

# figures of the corner
set die [[ord::get_db_block] getDieArea]
set area [format %.3f [expr {[um [$die dx]] * [um [$die dy]]}]]
with_output_to_variable power {report_power -digits 4}
if {![regexp -line {^Total\s+\S+\s+\S+\s+(\S+)} $power -> leakage]} {
  error "views: no total in the power report"
}
set figures [open $views/vsu_$corner.figures w]
puts $figures "corner $corner"
puts $figures "die_area_um2 $area"
puts $figures "leakage_mw [format %.3f [expr {$leakage * 1e3}]]"

# clock arrival at the registers behind the ports, midway between early and
# late as the port budgets take it
proc arrival {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}
}
set core_ports {}
foreach port [get_ports *] {
  if {![regexp {^(core_clk|fabric_clk|core_rst_n|scan_en|test_mode|scan_in|scan_out|ahb_|fabric_rst_n)} [get_full_name $port]]} {
    lappend core_ports $port
  }
}
set fabric_ports [get_ports {ahb_* fabric_rst_n}]
foreach {clock ports} [list core_clk $core_ports fabric_clk $fabric_ports] {
  set inputs [get_ports -quiet -filter "direction == input" $ports]
  set outputs [get_ports -quiet -filter "direction == output" $ports]
  set found [concat [get_fanout -from $inputs -endpoints_only] [get_fanin -to $outputs -startpoints_only]]
  set registers {}
  foreach pin $found {
    if {[get_property $pin is_port]} continue
    foreach candidate [get_pins -of_objects [get_cells -of_objects $pin]] {
      if {[get_property $candidate is_register_clock] && $clock in [lmap found [get_property $candidate clocks] {get_name $found}]} {
        dict set registers [get_full_name $candidate] [arrival $candidate]
      }
    }
  }
  set times [dict values $registers]
  puts $figures "${clock}_mean_arrival_ps [format %.1f [mean_clock_arrival $clock]]"
  puts $figures "${clock}_port_registers [dict size $registers]"
  puts $figures "${clock}_port_register_arrival_ps [format %.1f [tcl::mathfunc::min {*}$times]] [format %.1f [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]] [format %.1f [tcl::mathfunc::max {*}$times]]"
}
close $figures

# the model's area is the block's outline, and its leakage is added
set file [open $library]
set text [read $file]
close $file
if {![regexp {leakage_power_unit : 1pW;} $text]} {
  error "views: $library gives leakage in another unit"
}
set picowatts [format %.1f [expr {$leakage * 1e12}]]
if {![regsub {(\n\s*)area : [0-9.]+;} $text "\\1area : $area;\\1cell_leakage_power : $picowatts;" text]} {
  error "views: no area in $library"
}
set file [open $library w]
puts -nonewline $file $text
close $file
