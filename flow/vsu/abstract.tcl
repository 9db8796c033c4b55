source $::env(FLOW_DIR)/lib/flow.tcl
set views $::env(BUILD_DIR)/views
read_kit_views
read_def $::env(BUILD_DIR)/6_final.def

# the abstract leaves the reserved M6 and M7 tracks to chip routing, so the
# tracks' own blockages come out before it is written
source $::env(KIT_DIR)/reserved_tracks.tcl
set block [ord::get_db_block]
foreach obstruction [$block getObstructions] {
  set layer [[$obstruction getBBox] getTechLayer]
  if {[$layer getName] in $reserved_track_layers} {
    odb::dbObstruction_destroy $obstruction
  }
}
write_abstract_lef $views/vsu.abstract.lef

set centres [open $views/reserved_tracks.txt w]
foreach layer_name $reserved_track_layers {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  foreach line [reserved_tracks $layer_name] {
    puts $centres "$layer_name [$layer getDirection] [um $line] [um [$layer getWidth]] [um [$layer getSpacing]]"
  }
}
close $centres
