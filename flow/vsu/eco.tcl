source $::env(FLOW_DIR)/lib/flow.tcl
set design_input $::env(BUILD_DIR)/5_route.def
source $::env(FLOW_DIR)/vsu/setup.tcl
source $::env(FLOW_DIR)/vsu/spares.tcl
keep_spares
set ::clock_tree_built 1
source $::env(FLOW_DIR)/vsu/scenes.tcl
source $::env(FLOW_DIR)/vsu/trunks.tcl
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

# SI pins behind the scan inputs. Their hold depends on the port's input
# delay against the mean clock arrival, and the sign-off's port model read
# about 3 ps less there than this flow, so these pins keep 12 ps.
set scan_input_margin 12.0
proc scan_input_pins {} {
  set pins {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match scan_in* [$bterm getName]]} continue
    set nets [list [$bterm getNet]]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
          lappend nets [[$inst findITerm Y] getNet]
        } elseif {[[$iterm getMTerm] getName] eq "SI"} {
          lappend pins [sta::db_to_sta_pin $iterm]
        }
      }
    }
  }
  return $pins
}
proc thin_scan_inputs {} {
  lmap pin [scan_input_pins] {expr {[get_property $pin slack_min] < $::scan_input_margin ? $pin : [continue]}}
}

# Register clock pins that see more than 12 ps of the routed wire's delay
# from their leaf buffer; trunk nets and clock gates are left to the trunk.
# The router can chain the sinks of a leaf along a row through their own pin
# vias, and on the spare base one leaf ran 35 of its 45 sinks so, which left
# the far ones at 75 ps of slew at TT. Such a leaf is routed again.
set far_sink_delay 12.0
proc far_clock_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getNonDefaultRule] ne "NULL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set start [get_property [sta::db_to_sta_pin $driver] arrival_max_rise]
    set far 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
      if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} continue
      if {[get_property [sta::db_to_sta_pin $iterm] arrival_max_rise] - $start > $::far_sink_delay} {
        incr far
      }
    }
    if {$far} {
      puts "eco: $far sinks of [$net getName] over $::far_sink_delay ps of wire delay"
      lappend nets $net
    }
  }
  return $nets
}

# one round: repair at the slow and fast corners, delay cells on the hold
# misses that repair leaves, legal places, then new wires for touched nets
proc eco_round {round} {
  set block [ord::get_db_block]
  set before [net_shapes]
  global_route -start_incremental
  set far_nets [far_clock_nets]
  # scan_en and test_mode are constants in both modes' constraints, so no
  # repair sees the slews of their trees, which sign-off still holds to the
  # limit (323 ps on a scan enable pin of route-err-f); they are released for
  # this repair, and slews and capacitances keep 10% inside their limits
  # because the sign-off extraction reads slews a few percent higher
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_design -slew_margin 10 -cap_margin 10
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  if {[worst_slack -max] < 0} {
    repair_timing -setup -setup_margin 5
  }
  if {[worst_slack -min] < 0} {
    repair_timing -hold -hold_margin 5
  }
  set misses [get_pins -quiet -filter "slack_min < 0" [all_registers -data_pins]]
  foreach pin [thin_scan_inputs] {
    if {[lsearch -exact $misses $pin] < 0} {
      lappend misses $pin
    }
  }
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
  foreach net $far_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr touched
    }
  }

  # trunks whose pins stay as they were keep their wires
  set held [lmap net [trunk_nets] {expr {[$net getWire] ne "NULL" ? $net : [continue]}}]
  hold_nets $held
  global_route -end_incremental
  puts "eco: round $round, [llength $far_nets] clock leaves routed again, [llength $misses] hold cells by hand, $touched nets rerouted, [llength $held] trunks held"
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
    -output_drc $::env(BUILD_DIR)/6_eco_drc.rpt -verbose 1
  release_nets $held
  extract_routes 6_eco_$round
  report_scenes
  return $touched
}

# the first round always runs, for the scan trees' slews that no check here
# sees
for {set round 1} {$round <= 2} {incr round} {
  if {$round > 1 && [worst_slack -max] >= 0 && [worst_slack -min] >= 0 && [llength [thin_scan_inputs]] == 0 \
    && [sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0 \
    && [llength [far_clock_nets]] == 0} break
  eco_round $round
}
puts "eco: [llength [far_clock_nets]] clock nets with sinks over $far_sink_delay ps of wire delay"
set least [tcl::mathfunc::min {*}[lmap pin [scan_input_pins] {get_property $pin slack_min}]]
puts [format "eco: least hold slack behind the scan inputs %.1f ps" $least]

check_antennas -report_file $::env(BUILD_DIR)/6_eco_antenna.rpt
write_stage 6_eco
