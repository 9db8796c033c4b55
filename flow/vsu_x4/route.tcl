source $::env(FLOW_DIR)/lib/flow.tcl
set design_input $::env(BUILD_DIR)/4_cts.def
source $::env(FLOW_DIR)/vsu/setup.tcl
set ::clock_tree_built 1
source $::env(FLOW_DIR)/vsu/scenes.tcl

# the trunk rule comes with the DEF. Its spacing leaves a trunk wire one M6 or
# M7 track in four between the reserved ones, and signals there pushed trunk
# wiring down to M4 and M5 beside the pins, so signals route on M2 to M5 and
# M6 and M7 are kept for the trunks
set_routing_layers -signal M2-M5 -clock M6-M7

# global route, judged on overflow before anything is routed in detail
global_route -congestion_report_file $::env(BUILD_DIR)/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
report_scenes

# repair on the global routes at the slow and fast corners, slews and
# capacitances with a margin against the sign-off extraction
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 10
pad_listed_masters
detailed_placement
check_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_scenes
write_stage 5_1_grt

# the trunks route first; the router otherwise took M4 and M5 for trunk wiring
# beside pins where the trunk rule's spacing found no M6 or M7 track
source $::env(FLOW_DIR)/vsu_x4/trunks.tcl
set trunks [route_trunks [dbu 0.35] $::env(BUILD_DIR)/5_2_trunks]
source $::env(FLOW_DIR)/vsu/trunk_retry.tcl
set strays [stray_trunks $::env(BUILD_DIR)/5_2_strays]
puts "trunks: [llength $strays] nets wired below M6 beyond pin access"
if {[llength $strays]} {
  reroute_trunks $strays [dbu 0.2] $::env(BUILD_DIR)/5_2_strays
  set strays [stray_trunks $::env(BUILD_DIR)/5_2_strays]
  puts "trunks: [llength $strays] nets wired below M6 beyond pin access after routing alone"
}
write_stage 5_2_trunks

# the other nets route around the held trunks; a further call goes on from
# the wires of the one before while violations are left
hold_nets $trunks
global_route -congestion_report_file $::env(BUILD_DIR)/5_3_congestion.rpt
for {set call 1} {$call <= 3} {incr call} {
  detailed_route -output_drc $::env(BUILD_DIR)/5_route_drc.rpt -verbose 1
  set violations [violation_count $::env(BUILD_DIR)/5_route_drc.rpt]
  puts "route: call $call, $violations violations"
  if {$violations == 0} break
}
release_nets $trunks
check_antennas -report_file $::env(BUILD_DIR)/5_route_antenna.rpt
write_stage 5_route
