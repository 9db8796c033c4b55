source $::env(FLOW_DIR)/lib/flow.tcl
set design_input $::env(BUILD_DIR)/2_floorplan.def
source $::env(FLOW_DIR)/vsu/setup.tcl
source $::env(FLOW_DIR)/vsu/scan.tcl

set block [ord::get_db_block]

# target density from the rows' fill at the start, with room left for the
# tree, hold and repair cells
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set density [format %.2f [expr {min(0.9, $cell_area / $row_area + 0.25)}]]
puts "place: cells fill [format %.1f [expr {100.0 * $cell_area / $row_area}]]% of the rows, target density $density"

global_placement -timing_driven -density $density
write_stage 3_1_global

stitch_scan_chains
write_stage 3_2_stitched

# slew, capacitance and fanout repair on placement wires, then setup repair:
# the issue decision and the dispatch pop each fan out to a few hundred
# register enables, which want buffering for timing and not only for slew
estimate_parasitics -placement
repair_design
repair_timing -setup

# spare clusters come after stitching, so that no chain takes their flops
source $::env(FLOW_DIR)/vsu/spares.tcl
insert_spare_clusters

pad_listed_masters
detailed_placement
check_placement
write_stage 3_place
write_verilog $::env(BUILD_DIR)/3_place.v

# placed figures at the slow corner
estimate_parasitics -placement
report_design_area
set cells 0
set taps 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[$master getType] == "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
    incr taps
  } else {
    incr cells
  }
}
puts "place: $cells cells, $taps taps and end caps"
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 3 -format end
