# nets under the trunk rule
proc trunk_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
      lappend nets $net
    }
  }
  return $nets
}

# rectangles that cover a region apart from the given holes, by horizontal
# bands between the holes' edges; a band with the same spans as the one below
# extends its rectangles
proc cover_except {region holes} {
  lassign $region left bottom right top
  set edges [list $bottom $top]
  foreach hole $holes {
    lappend edges [lindex $hole 1] [lindex $hole 3]
  }
  set edges [lsort -integer -unique $edges]
  set holes [lsort -integer -index 1 $holes]
  set rects {}
  set open {}
  for {set i 0} {$i < [llength $edges] - 1} {incr i} {
    set low [lindex $edges $i]
    set high [lindex $edges [expr {$i + 1}]]
    if {$low < $bottom || $high > $top} continue
    set covered {}
    foreach hole $holes {
      lassign $hole x1 y1 x2 y2
      if {$y1 >= $high} break
      if {$y2 > $low} {
        lappend covered [list [expr {max($x1, $left)}] [expr {min($x2, $right)}]]
      }
    }
    set spans {}
    set x $left
    foreach span [lsort -integer -index 0 $covered] {
      lassign $span x1 x2
      if {$x1 > $x} {
        lappend spans [list $x $x1]
      }
      set x [expr {max($x, $x2)}]
    }
    if {$x < $right} {
      lappend spans [list $x $right]
    }
    set next {}
    foreach span $spans {
      if {[dict exists $open $span]} {
        dict set next $span [dict get $open $span]
      } else {
        dict set next $span $low
      }
    }
    dict for {span start} $open {
      if {![dict exists $next $span]} {
        lappend rects [list [lindex $span 0] $start [lindex $span 1] $low]
      }
    }
    set open $next
  }
  dict for {span start} $open {
    lappend rects [list [lindex $span 0] $start [lindex $span 1] $top]
  }
  return $rects
}

# signal nets set aside while the trunks route alone; special nets keep their
# wires and the router leaves them as they are
proc hold_nets {nets} {
  foreach net $nets {
    $net setSpecial
  }
}

proc release_nets {nets} {
  foreach net $nets {
    $net clearSpecial
  }
}

# pin windows of a net: its pin shapes grown by the reach
proc pin_windows {net reach} {
  set windows {}
  foreach iterm [$net getITerms] {
    foreach geometry [$iterm getGeometries] {
      set rect [lindex $geometry 1]
      lappend windows [list [expr {[$rect xMin] - $reach}] [expr {[$rect yMin] - $reach}] \
        [expr {[$rect xMax] + $reach}] [expr {[$rect yMax] + $reach}]]
    }
  }
  return $windows
}

# groups of trunk nets whose pin windows do not touch, so that no net can
# run through the window of another net's pin
proc window_groups {nets reach} {
  set bin [dbu 2.0]
  set groups {}
  set taken {}
  foreach net $nets {
    set windows [pin_windows $net $reach]
    set group 0
    while 1 {
      set clash 0
      foreach window $windows {
        lassign $window x1 y1 x2 y2
        for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin} {incr bx} {
          for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin} {incr by} {
            if {![dict exists $taken $group,$bx,$by]} continue
            foreach other [dict get $taken $group,$bx,$by] {
              lassign $other ox1 oy1 ox2 oy2
              if {$x1 <= $ox2 && $ox1 <= $x2 && $y1 <= $oy2 && $oy1 <= $y2} {
                set clash 1
                break
              }
            }
            if {$clash} break
          }
          if {$clash} break
        }
        if {$clash} break
      }
      if {!$clash} break
      incr group
    }
    foreach window $windows {
      lassign $window x1 y1 x2 y2
      for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin} {incr bx} {
        for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin} {incr by} {
          dict lappend taken $group,$bx,$by $window
        }
      }
    }
    dict lappend groups $group $net
  }
  return [lmap group [lsort -integer [dict keys $groups]] {dict get $groups $group}]
}

# the trunks route first, a group at a time, with M2 to M5 blocked over the
# die except within reach of the group's pins, so that they keep to M6 and
# M7 apart from pin access (blocked over the core alone, two trunks ran round
# the core's edge on M4); every other net is held meanwhile, and the
# trunks routed before stay as they are. A group's router report lists the pin
# wiring of earlier groups under its blockages too, which goes with them
proc route_trunks {reach report_stem} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set trunks [trunk_nets]
  set others {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[lsearch -exact $trunks $net] >= 0} continue
    lappend others $net
  }
  hold_nets $others
  set groups [window_groups $trunks $reach]
  puts "trunks: [llength $trunks] nets in [llength $groups] groups of [lmap group $groups {llength $group}] nets"

  set die [$block getDieArea]
  set index 0
  foreach group $groups {
    set holes {}
    foreach net $group {
      lappend holes {*}[pin_windows $net $reach]
    }
    set rects [cover_except [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] $holes]
    set obstructions {}
    foreach layer_name {M2 M3 M4 M5} {
      foreach rect $rects {
        lappend obstructions [odb::dbObstruction_create $block [$tech findLayer $layer_name] {*}$rect]
      }
    }
    hold_nets [lmap net $trunks {expr {[lsearch -exact $group $net] < 0 ? $net : [continue]}}]
    puts "trunks: group $index, [llength $group] nets, [llength $holes] pin windows, [llength $rects] blocked areas a layer"
    global_route -allow_congestion -congestion_report_file ${report_stem}_$index.congestion.rpt
    detailed_route -output_drc ${report_stem}_$index.drc.rpt -verbose 1
    foreach obstruction $obstructions {
      odb::dbObstruction_destroy $obstruction
    }
    release_nets $trunks
    incr index
  }
  release_nets $others
  return $trunks
}

# violations in a router report
proc violation_count {report} {
  set file [open $report]
  set count [regexp -all -line {^violation type:} [read $file]]
  close $file
  return $count
}
