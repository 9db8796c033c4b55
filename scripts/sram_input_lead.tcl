source $::env(FLOW_DIR)/lib/flow.tcl
set clock_name core_clk
set sram_lead_ps 15.0
set sram_lead_tolerance_ps 35.0
set listed_failures 20

proc fail {message} {
  puts "FAIL sram_input_lead: $message"
  exit 1
}

# a narrower window, to see the check fail
if {[info exists ::env(SRAM_LEAD_TOLERANCE_PS)]} {
  set tolerance $::env(SRAM_LEAD_TOLERANCE_PS)
  if {![string is double -strict $tolerance] || $tolerance < 0 || $tolerance > $sram_lead_tolerance_ps} {
    fail "SRAM_LEAD_TOLERANCE_PS is '$tolerance', not a tolerance from 0 to $sram_lead_tolerance_ps ps"
  }
  set sram_lead_tolerance_ps $tolerance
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

# the tree's sinks, walked as the clock report walks them, each marked if a
# clock gate lies on its way
set register_sinks [dict create]
set sram_sinks [dict create]
set tree_buffers 0
set routed_nets 0
set nets [list [list [$clock_port getNet] 0]]
while {[llength $nets]} {
  lassign [lindex $nets 0] net gated
  set nets [lrange $nets 1 end]
  if {[$net getWire] != "NULL"} {
    incr routed_nets
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    set output ""
    set behind_gate $gated
    if {[string match ICG* $master_name] && [[$iterm getMTerm] getName] == "CLK"} {
      set output GCLK
      set behind_gate 1
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
      set output Y
      incr tree_buffers
    }
    if {$output == ""} {
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[[$inst getMaster] isBlock]} {
        dict set sram_sinks $name 1
      } else {
        dict set register_sinks $name $gated
      }
      continue
    }
    set next [[$inst findITerm $output] getNet]
    if {$next != "NULL"} {
      lappend nets [list $next $behind_gate]
    }
  }
}
if {$tree_buffers == 0} {
  fail "$clock_name has no tree in $design_input"
}
if {[dict size $sram_sinks] == 0} {
  fail "$clock_name reaches no SRAM clock pin"
}

# parasitics
if {$routed_nets > 0} {
  # the timer reads extracted wires only through a written parasitics file,
  # which goes to a temporary file to leave the build folder as it was
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  close [file tempfile spef_file /tmp/sram_input_lead.spef]
  write_spef $spef_file
  read_spef $spef_file
  file delete $spef_file
  set parasitics "extracted"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# what launches into a net: register clock pins, SRAM outputs and input
# ports, found back through combinational cells
proc launch_points {net} {
  if {[info exists ::launches($net)]} {
    return $::launches($net)
  }
  set ::launches($net) {}
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] == "INPUT"} {
      lappend found [list port [$bterm getName] 0]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lappend found [list sram "[$inst getName]/[[$iterm getMTerm] getName]" 0]
    } elseif {[$master isSequential]} {
      set clock_pin ""
      foreach input [$inst getITerms] {
        if {[[$input getMTerm] getSigType] == "CLOCK"} {
          set clock_pin "[$inst getName]/[[$input getMTerm] getName]"
        }
      }
      if {$clock_pin == ""} {
        fail "[$inst getName] ([$master getName]) drives [$net getName] and has no clock pin"
      }
      lappend found [list register $clock_pin 0]
    } else {
      set step [expr {[regexp {^(BUF|HB)} [$master getName]] ? 0 : 1}]
      foreach input [$inst getITerms] {
        if {![$input isInputSignal] || [$input getNet] == "NULL"} continue
        foreach point [launch_points [$input getNet]] {
          lassign $point kind name depth
          lappend found [list $kind $name [expr {$depth + $step}]]
        }
      }
    }
  }
  set shallowest [dict create]
  foreach point $found {
    lassign $point kind name depth
    set key [list $kind $name]
    if {![dict exists $shallowest $key] || [dict get $shallowest $key] > $depth} {
      dict set shallowest $key $depth
    }
  }
  set ::launches($net) {}
  dict for {key depth} $shallowest {
    lappend ::launches($net) [list {*}$key $depth]
  }
  return $::launches($net)
}

# the clock pin of the macro that checks setup and hold at an input pin
proc checking_clock {iterm} {
  set inst [$iterm getInst]
  set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
  foreach edge [get_timing_edges -to $pin] {
    set from [sta::sta_to_db_pin [get_property $edge from_pin]]
    if {$from != "NULL" && $from != "" && [$from getInst] == $inst} {
      return "[$inst getName]/[[$from getMTerm] getName]"
    }
  }
  return ""
}

proc latency {name edge} {
  if {![info exists ::latencies($name)]} {
    set pin [sta::find_pin $name]
    if {$pin == "NULL" || $pin == ""} {
      fail "no timing pin $name"
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      fail "no clock arrival at $name"
    }
    set ::latencies($name) [expr {$arrival - $edge}]
  }
  return $::latencies($name)
}

# every non-clock, non-supply input of every macro, with the registers
# that launch into it
set sram_instances 0
set input_pins {}
set unconnected 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  incr sram_instances
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] == "CLOCK"} continue
    if {[$iterm getNet] == "NULL"} {
      incr unconnected
      continue
    }
    lappend input_pins $iterm
  }
}
if {[llength $input_pins] == 0} {
  fail "no SRAM input pin in $design_input"
}

# the late derate of the constraints stays in the figures, as in the clock report
set edge [lindex [[get_clocks $clock_name] waveform] 0]
# The lead matters for hold where a register launches into the pin through
# little logic, as the gated windows, gather, staging and skid registers do.
# A register behind more logic cells than this (buffers not counted) has its
# hold from the path itself, as the sequencer's pointers into the SRAM
# addresses do with about 340 ps of logic, and is left to the timing checks
set max_logic_depth 3
set deep_pairs 0
set pairs {}
set registers [dict create]
set other_clocks [dict create]
set untimed_pins 0
set port_pins 0
set sram_fed_pins 0
foreach iterm $input_pins {
  set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set sram_clock [checking_clock $iterm]
  if {$sram_clock == ""} {
    fail "no setup or hold check at $pin_name"
  }
  if {![dict exists $sram_sinks $sram_clock]} {
    fail "$sram_clock, which clocks $pin_name, is not on the tree of $clock_name"
  }
  set sram_latency [latency $sram_clock $edge]
  set launched 0
  foreach point [launch_points [$iterm getNet]] {
    lassign $point kind name depth
    switch $kind {
      port {
        incr port_pins
      }
      sram {
        incr sram_fed_pins
      }
      register {
        if {![dict exists $register_sinks $name]} {
          dict set other_clocks $name 1
          continue
        }
        if {$depth > $max_logic_depth} {
          incr deep_pairs
          continue
        }
        dict set registers $name 1
        set lead [expr {[latency $name $edge] - $sram_latency}]
        lappend pairs [list $lead $pin_name $name $sram_clock]
        incr launched
      }
    }
  }
  if {$launched == 0} {
    incr untimed_pins
  }
}
if {[llength $pairs] == 0} {
  fail "no register of $clock_name launches into the [llength $input_pins] SRAM input pins"
}

# each pair against the window
set low [expr {$sram_lead_ps - $sram_lead_tolerance_ps}]
set high [expr {$sram_lead_ps + $sram_lead_tolerance_ps}]
set failures {}
set worst ""
set worst_margin ""
foreach pair $pairs {
  set lead [lindex $pair 0]
  set margin [expr {min($lead - $low, $high - $lead)}]
  if {$worst_margin == "" || $margin < $worst_margin} {
    set worst $pair
    set worst_margin $margin
  }
  if {$margin < 0} {
    lappend failures [concat $margin $pair]
  }
}
set pairs [lsort -real -index 0 $pairs]
set least [lindex $pairs 0]
set most [lindex $pairs end]

set gated_registers [llength [lmap register [dict keys $registers] {expr {[dict get $register_sinks $register] ? 1 : [continue]}}]]
puts [format "%s: %d SRAM input pins on %d macros, %d launching registers (%d behind a clock gate), %d pin and register pairs, parasitics %s" \
  $clock_name [llength $input_pins] $sram_instances [dict size $registers] $gated_registers [llength $pairs] $parasitics]
puts [format "%s: %d pins with no launching register of %s, %d pins fed from an input port, %d from an SRAM output, %d registers of other clocks, %d pins unconnected" \
  $clock_name $untimed_pins $clock_name $port_pins $sram_fed_pins [dict size $other_clocks] $unconnected]

# leads by SRAM clock pin
foreach sram_clock [lsort [dict keys $sram_sinks]] {
  set leads {}
  set clock_pins {}
  set clock_registers [dict create]
  foreach pair $pairs {
    lassign $pair lead pin_name register pair_clock
    if {$pair_clock != $sram_clock} continue
    lappend leads $lead
    lappend clock_pins $pin_name
    dict set clock_registers $register 1
  }
  if {[llength $leads] == 0} {
    puts [format "SRAM clock %s: latency %.1f ps, no input launched by a register" $sram_clock [latency $sram_clock $edge]]
    continue
  }
  puts [format "SRAM clock %s: latency %.1f ps, lead %.1f to %.1f ps over %d pins from %d registers" \
    $sram_clock [latency $sram_clock $edge] [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads] \
    [llength [lsort -unique $clock_pins]] [dict size $clock_registers]]
}
puts [format "lead over the launching registers: %.1f ps at %s from %s to %.1f ps at %s from %s" \
  [lindex $least 0] [lindex $least 1] [lindex $least 2] [lindex $most 0] [lindex $most 1] [lindex $most 2]]

set failures [lsort -real -index 0 $failures]
foreach failure [lrange $failures 0 [expr {$listed_failures - 1}]] {
  lassign $failure margin lead pin_name register
  puts [format "  lead %.1f ps at %s from %s" $lead $pin_name $register]
}
if {[llength $failures] > $listed_failures} {
  puts "  and [expr {[llength $failures] - $listed_failures}] more pairs outside the window"
}

set failed_pins [llength [lsort -unique [lmap failure $failures {lindex $failure 2}]]]
set failed_registers [lsort -unique [lmap failure $failures {lindex $failure 3}]]
set failed_gated [llength [lmap register $failed_registers {expr {[dict get $register_sinks $register] ? 1 : [continue]}}]]
set failed_registers [llength $failed_registers]
set window [format "%g +/- %g ps" $sram_lead_ps $sram_lead_tolerance_ps]
lassign $worst lead pin_name register
set figure [format "worst lead %.1f ps at %s from %s" $lead $pin_name $register]
if {[llength $failures]} {
  puts [format "FAIL sram_input_lead: %s, %d of %d pairs outside %s (%d of %d SRAM input pins, %d of %d launching registers, %d of them gated) on %s at SS" \
    $figure [llength $failures] [llength $pairs] $window $failed_pins [llength $input_pins] \
    $failed_registers [dict size $registers] $failed_gated $clock_name]
  puts "pairs through more than $max_logic_depth logic cells, left to the timing checks: $deep_pairs"
  exit 1
}
puts [format "PASS sram_input_lead: %s, all %d pairs of %d SRAM input pins and %d launching registers (%d gated) inside %s on %s at SS" \
  $figure [llength $pairs] [llength $input_pins] [dict size $registers] $gated_registers $window $clock_name]
puts "pairs through more than $max_logic_depth logic cells, left to the timing checks: $deep_pairs"
