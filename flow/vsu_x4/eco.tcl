source $::env(FLOW_DIR)/lib/flow.tcl
set design_input $::env(BUILD_DIR)/5_route.def
source $::env(FLOW_DIR)/vsu/setup.tcl
set ::clock_tree_built 1
source $::env(FLOW_DIR)/vsu/scenes.tcl
source $::env(FLOW_DIR)/vsu_x4/trunks.tcl
set_routing_layers -signal M2-M5 -clock M6-M7
set block [ord::get_db_block]

# timing on the extracted routes; router violations are counted by the
# router's own check, so they do not stop the extraction
proc extract_routes {name} {
  set spef $::env(BUILD_DIR)/$name.spef
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules -allow_connection_faults
  write_spef $spef
  read_spef $spef
}
extract_routes 6_eco_in
report_scenes
source $::env(FLOW_DIR)/vsu/sram_clock_lead.tcl
slow_early_srams

# pins and places of every net, to find the nets that a round touches; a
# change of threshold voltage keeps the footprint and the wires
proc net_shapes {} {
  set shapes {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set footprint [regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] {}]
      lappend pins [$inst getName]/[[$iterm getMTerm] getName]/$footprint/[$inst getLocation]
    }
    dict set shapes [$net getName] [lsort $pins]
  }
  return $shapes
}

# one round: repair at the slow and fast corners, delay cells on the hold
# misses that repair leaves, legal places, then new wires for touched nets
proc eco_round {round} {
  set block [ord::get_db_block]
  set before [net_shapes]
  global_route -start_incremental

  # scan_en and test_mode are constants in both modes' constraints, so no
  # repair has seen the slews of their trees, which sign-off still holds to
  # the limit (330 ps on the scan enable tree of route-x4-f); they are
  # released for this repair
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_design -slew_margin 10 -cap_margin 10
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  if {[worst_slack -max] < 0} {
    repair_timing -setup -setup_margin 5
  }
  if {[worst_slack -min] < $::hold_target} {
    repair_timing -hold -hold_margin $::hold_target
  }
  set misses [get_pins -quiet -filter "slack_min < 0" [all_registers -data_pins]]
  foreach pin $misses {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin -buffer_name hold_eco -net_name hold_eco
  }
  pad_listed_masters
  detailed_placement
  set after [net_shapes]
  set touched 0
  foreach net_name [dict keys $after] {
    if {[dict exists $before $net_name] && [dict get $before $net_name] eq [dict get $after $net_name]} continue
    set wire [[$block findNet $net_name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }

  # trunks whose pins stay as they were keep their wires
  set held [lmap net [trunk_nets] {expr {[$net getWire] ne "NULL" ? $net : [continue]}}]
  hold_nets $held
  global_route -end_incremental
  puts "eco: round $round, [llength $misses] hold cells by hand, $touched nets rerouted, [llength $held] trunks held"
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
    -output_drc $::env(BUILD_DIR)/6_eco_drc.rpt -verbose 1
  release_nets $held
  extract_routes 6_eco_$round
  report_scenes
  return $touched
}

# The sign-off extraction read hold 2 ps worse than the router's at the scan
# inputs (-0.4 ps against +1.6 ps on route-x4-f) and slews up to 4% higher, so
# the first round always runs, with hold repaired to 5 ps and slews and
# capacitances kept 10% inside their limits
set hold_target 5.0
for {set round 1} {$round <= 2} {incr round} {
  if {$round > 1 && [worst_slack -max] >= 0 && [worst_slack -min] >= $hold_target} break
  eco_round $round
}

check_antennas -report_file $::env(BUILD_DIR)/6_eco_antenna.rpt
write_stage 6_eco
