# trunk nets with wiring below M6 beyond pin access, as the rule report reads
# a DEF of the routed trunks
proc stray_trunks {stem} {
  write_def $stem.def
  set lefs [lsort [glob $::env(KIT_DIR)/*.lef]]
  file delete $stem.txt
  catch {exec python3 $::env(FLOW_DIR)/../scripts/rule_report.py --def $stem.def --lef {*}$lefs \
    --padded $::env(KIT_DIR)/padded_masters.txt --report $stem.txt} output
  if {![file exists $stem.txt]} {
    error "no rule report of $stem.def: $output"
  }
  set names {}
  set report [open $stem.txt]
  foreach line [split [read $report] "\n"] {
    if {[regexp {^trunk (\S+): } $line -> name]} {
      dict set names [string map {\\ ""} $name] 1
    }
  }
  close $report
  set nets {}
  foreach name [dict keys $names] {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
      error "rule report names net $name, which the design lacks"
    }
    lappend nets $net
  }
  return $nets
}

# Each such net routes again alone, with pin windows of a smaller reach. Two
# pins of one net less than a micron apart otherwise share one window, and
# the router joins them on M3 or M5 through it.
proc reroute_trunks {nets reach stem} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set die [$block getDieArea]
  set held {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    lappend held $net
  }
  set index 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    hold_nets [lmap other $held {expr {$other eq $net ? [continue] : $other}}]
    set rects [cover_except [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] [pin_windows $net $reach]]
    set obstructions {}
    foreach layer_name {M2 M3 M4 M5} {
      foreach rect $rects {
        lappend obstructions [odb::dbObstruction_create $block [$tech findLayer $layer_name] {*}$rect]
      }
    }
    puts "trunks: [$net getName] again alone, [llength $rects] blocked areas a layer"
    global_route -allow_congestion
    detailed_route -output_drc ${stem}_$index.drc.rpt -verbose 1
    foreach obstruction $obstructions {
      odb::dbObstruction_destroy $obstruction
    }
    release_nets $held
    incr index
  }
}
