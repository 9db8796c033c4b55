source $::env(FLOW_DIR)/lib/flow.tcl
set clock_name core_clk
set max_insertion_ps 350.0
set max_skew_ps 80.0
set sram_lead_ps 15.0
set sram_lead_tolerance_ps 35.0

proc fail {message} {
  puts "FAIL clock_tree: $message"
  exit 1
}

set design_input $::env(CLOCK_DEF)
if {![file readable $design_input]} {
  fail "$design_input is missing"
}

# slow corner views with the tree's real delays
set ::clock_tree_built 1
source $::env(FLOW_DIR)/vsu/setup.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set clock_port [$block findBTerm $clock_name]
if {$clock_port == "NULL" || [$clock_port getNet] == "NULL"} {
  fail "no port $clock_name"
}

# walk the tree from the port; buffers, inverters and clock gates pass the
# clock on, and every other load is a sink. SRAM clock pins are kept apart,
# since the tree clocks them early on purpose
set sinks {}
set sram_sinks {}
set tree_cells 0
set routed_nets 0
set nets [list [$clock_port getNet]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  if {[$net getWire] != "NULL"} {
    incr routed_nets
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    set output ""
    if {[string match ICG* $master_name] && [[$iterm getMTerm] getName] == "CLK"} {
      set output GCLK
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
      set output Y
    }
    if {$output == ""} {
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[[$inst getMaster] isBlock]} {
        lappend sram_sinks $name
      } else {
        lappend sinks $name
      }
      continue
    }
    incr tree_cells
    set next [[$inst findITerm $output] getNet]
    if {$next != "NULL"} {
      lappend nets $next
    }
  }
}
if {[llength $sinks] == 0} {
  fail "$clock_name reaches no register clock pin"
}
if {[llength $sram_sinks] == 0} {
  fail "$clock_name reaches no SRAM clock pin"
}

# parasitics
if {$routed_nets > 0} {
  # the timer reads extracted wires only through a written parasitics file
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set spef_file [file rootname $design_input].clock_report.spef
  write_spef $spef_file
  read_spef $spef_file
  set parasitics "extracted"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# latency at each sink from the rising edge at the port
proc measure_latency {sinks edge} {
  set total 0.0
  set latest ""
  set earliest ""
  foreach name $sinks {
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
  return [list [expr {$total / [llength $sinks]}] $earliest $latest]
}

# the lead of each SRAM clock pin over the mean register latency
proc measure_lead {sram_sinks register_mean edge} {
  set leads {}
  foreach name $sram_sinks {
    lassign [measure_latency [list $name] $edge] latency
    lappend leads [list [expr {$register_mean - $latency}] $name]
  }
  set leads [lsort -real -index 0 $leads]
  set total 0.0
  foreach lead $leads {
    set total [expr {$total + [lindex $lead 0]}]
  }
  return [list [expr {$total / [llength $leads]}] [lindex $leads 0] [lindex $leads end]]
}

# the late derate of the constraints stays in the figures, since the targets hold with OCV
set edge [lindex [[get_clocks $clock_name] waveform] 0]
lassign [measure_latency $sinks $edge] mean earliest latest
lassign [measure_latency $sram_sinks $edge] sram_mean sram_earliest sram_latest
lassign [measure_lead $sram_sinks $mean $edge] lead_mean least_lead most_lead
set insertion [expr {max([lindex $latest 0], [lindex $sram_latest 0])}]
set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
set all_skew [expr {$insertion - min([lindex $earliest 0], [lindex $sram_earliest 0])}]

puts [format "%s: %d register sinks, %d SRAM clock pins, %d buffers and gates, %d of the tree's nets routed, parasitics %s" \
  $clock_name [llength $sinks] [llength $sram_sinks] $tree_cells $routed_nets $parasitics]
puts [format "latency of registers: mean %.1f ps, min %.1f ps at %s, max %.1f ps at %s" \
  $mean [lindex $earliest 0] [lindex $earliest 1] [lindex $latest 0] [lindex $latest 1]]
puts [format "latency of SRAM clock pins: mean %.1f ps, min %.1f ps at %s, max %.1f ps at %s" \
  $sram_mean [lindex $sram_earliest 0] [lindex $sram_earliest 1] [lindex $sram_latest 0] [lindex $sram_latest 1]]
puts [format "latency spread over all sinks, SRAMs included: %.1f ps" $all_skew]
report_clock_skew -clock $clock_name -digits 1

unset_timing_derate
lassign [measure_latency $sinks $edge] plain_mean plain_earliest plain_latest
lassign [measure_lead $sram_sinks $plain_mean $edge] plain_lead
puts [format "without the OCV derate: register latency mean %.1f ps, max %.1f ps, skew %.1f ps, SRAM lead mean %.1f ps" \
  $plain_mean [lindex $plain_latest 0] [expr {[lindex $plain_latest 0] - [lindex $plain_earliest 0]}] $plain_lead]

set failures 0
proc verdict {check pass figure} {
  if {!$pass} {
    incr ::failures
  }
  puts [format "%s clock_%s: %s" [expr {$pass ? "PASS" : "FAIL"}] $check $figure]
}
verdict insertion [expr {$insertion <= $max_insertion_ps}] \
  [format "insertion delay %.1f ps max, %.1f ps register mean on %s at SS (limit %.0f ps)" $insertion $mean $clock_name $max_insertion_ps]
verdict skew [expr {$skew <= $max_skew_ps}] \
  [format "skew %.1f ps over %d registers on %s at SS (limit %.0f ps)" $skew [llength $sinks] $clock_name $max_skew_ps]
set low [expr {$sram_lead_ps - $sram_lead_tolerance_ps}]
set high [expr {$sram_lead_ps + $sram_lead_tolerance_ps}]
verdict sram_lead [expr {[lindex $least_lead 0] >= $low && [lindex $most_lead 0] <= $high}] \
  [format "SRAM clock lead over the register mean %.1f ps mean, %.1f ps at %s to %.1f ps at %s over %d pins on %s at SS (%.0f +/- %.0f ps)" \
    $lead_mean [lindex $least_lead 0] [lindex $least_lead 1] [lindex $most_lead 0] [lindex $most_lead 1] \
    [llength $sram_sinks] $clock_name $sram_lead_ps $sram_lead_tolerance_ps]
exit [expr {$failures ? 1 : 0}]
