source $::env(FLOW_DIR)/lib/flow.tcl
set clock_name core_clk
# the lanes' clock gates, and how near an ungated register must stand to count
set gate_pattern {^g_lane\[[0-9]+\]\.u_lane\.u_clock_gate\.u_icg$}
set near_um 20.0

proc fail {message} {
  puts "FAIL gated_latency: $message"
  exit 1
}

set design_input $::env(CLOCK_DEF)
if {![file readable $design_input]} {
  fail "$design_input is missing"
}

# slow corner views with the tree's real delays, as in scripts/clock_report.tcl
set ::clock_tree_built 1
source $::env(FLOW_DIR)/vsu/setup.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set clock_port [$block findBTerm $clock_name]
if {$clock_port == "NULL" || [$clock_port getNet] == "NULL"} {
  fail "no port $clock_name"
}

# walk the tree from the port as the clock report does, and note behind which
# clock gate each register clock pin hangs ("" for none)
set gated {}
set ungated {}
set gates {}
set other_sinks 0
set routed_nets 0
set nets [list [list [$clock_port getNet] ""]]
while {[llength $nets]} {
  lassign [lindex $nets 0] net gate
  set nets [lrange $nets 1 end]
  if {[$net getWire] != "NULL"} {
    incr routed_nets
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    set output ""
    set behind $gate
    if {[string match ICG* $master_name] && [[$iterm getMTerm] getName] == "CLK"} {
      set output GCLK
      set behind [string map {\\ {}} [$inst getName]]
      if {[regexp $gate_pattern $behind]} {
        lappend gates [list $behind "[$inst getName]/CLK"]
      }
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
      set output Y
    }
    if {$output == ""} {
      if {[[$inst getMaster] isBlock]} continue
      set box [$inst getBBox]
      set sink [list "[$inst getName]/[[$iterm getMTerm] getName]" \
        [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
      if {$gate == ""} {
        lappend ungated $sink
      } elseif {[regexp $gate_pattern $gate]} {
        lappend gated $sink
      } else {
        incr other_sinks
      }
      continue
    }
    set next [[$inst findITerm $output] getNet]
    if {$next != "NULL"} {
      lappend nets [list $next $behind]
    }
  }
}
if {[llength $gates] == 0} {
  fail "$clock_name reaches no lane clock gate"
}
if {[llength $gated] == 0} {
  fail "no register hangs behind the lane clock gates"
}

# the ungated registers within near_um of a gated one, found through a grid of
# near_um squares over the gated registers' centres
set units [$block getDbUnitsPerMicron]
set cell [expr {$near_um * $units}]
array set grid {}
foreach sink $gated {
  lassign $sink name x y
  lappend grid([expr {int(floor($x / $cell))}],[expr {int(floor($y / $cell))}]) [list $x $y]
}
set near {}
foreach sink $ungated {
  lassign $sink name x y
  set column [expr {int(floor($x / $cell))}]
  set row [expr {int(floor($y / $cell))}]
  set found 0
  for {set i -1} {$i <= 1 && !$found} {incr i} {
    for {set j -1} {$j <= 1 && !$found} {incr j} {
      set key [expr {$column + $i}],[expr {$row + $j}]
      if {![info exists grid($key)]} continue
      foreach point $grid($key) {
        if {hypot($x - [lindex $point 0], $y - [lindex $point 1]) <= $cell} {
          set found 1
          break
        }
      }
    }
  }
  if {$found} {
    lappend near $name
  }
}
if {[llength $near] == 0} {
  fail "no ungated register stands within $near_um um of a gated one"
}

# parasitics
if {$routed_nets > 0} {
  # the timer reads extracted wires only through a written parasitics file
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set spef_file [file rootname $design_input].gated_latency.spef
  write_spef $spef_file
  read_spef $spef_file
  set parasitics "extracted"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# latency at each pin from the rising edge at the port
proc measure_latency {pins edge} {
  set total 0.0
  set latest ""
  set earliest ""
  foreach name $pins {
    set pin [sta::find_pin $name]
    if {$pin == "NULL" || $pin == ""} {
      fail "no timing pin $name"
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      fail "no clock arrival at $name"
    }
    set latency [expr {$arrival - $edge}]
    set total [expr {$total + $latency}]
    if {$latest == "" || $latency > [lindex $latest 0]} {
      set latest [list $latency $name]
    }
    if {$earliest == "" || $latency < [lindex $earliest 0]} {
      set earliest [list $latency $name]
    }
  }
  return [list [expr {$total / [llength $pins]}] $earliest $latest]
}

proc names {sinks} {
  set result {}
  foreach sink $sinks {
    lappend result [lindex $sink 0]
  }
  return $result
}

proc gate_pins {gates} {
  set result {}
  foreach gate $gates {
    lappend result [lindex $gate 1]
  }
  return $result
}

proc report {label figures} {
  lassign $figures mean earliest latest
  puts [format "latency of %s: mean %.1f ps, min %.1f ps at %s, max %.1f ps at %s" \
    $label $mean [lindex $earliest 0] [lindex $earliest 1] [lindex $latest 0] [lindex $latest 1]]
}

# the late derate of the constraints stays in the figures, as in the clock report
set edge [lindex [[get_clocks $clock_name] waveform] 0]
set gated_figures [measure_latency [names $gated] $edge]
set near_figures [measure_latency $near $edge]
set gate_figures [measure_latency [gate_pins $gates] $edge]
set gate_names {}
foreach gate $gates {
  lappend gate_names [lindex $gate 0]
}

puts [format "%s: %d registers behind %d lane clock gates (%s), %d ungated registers within %.0f um of them, %d registers behind other gates left out, parasitics %s" \
  $clock_name [llength $gated] [llength $gates] [join $gate_names ", "] [llength $near] $near_um \
  $other_sinks $parasitics]
report "gated registers" $gated_figures
report "ungated registers within [format %.0f $near_um] um" $near_figures
report "the lane clock gates' clock pins" $gate_figures
puts [format "difference gated - ungated near: mean %+.1f ps, min %+.1f ps, max %+.1f ps" \
  [expr {[lindex $gated_figures 0] - [lindex $near_figures 0]}] \
  [expr {[lindex $gated_figures 1 0] - [lindex $near_figures 1 0]}] \
  [expr {[lindex $gated_figures 2 0] - [lindex $near_figures 2 0]}]]

unset_timing_derate
lassign [measure_latency [names $gated] $edge] plain_gated
lassign [measure_latency $near $edge] plain_near
puts [format "without the OCV derate: gated mean %.1f ps, ungated near mean %.1f ps, difference %+.1f ps" \
  $plain_gated $plain_near [expr {$plain_gated - $plain_near}]]
exit 0
