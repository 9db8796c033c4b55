# SRAM clock buffers at SS on the extracted routes. A gated register of a
# spread group can come 20 ps after the register mean, so an SRAM clock is
# held to its latest launching register as well as to the mean, and its
# buffer takes the next slower cell of the list until both leads are within
# bounds: the RVT flavour keeps footprint and wires, and the smaller drives
# are placed again by the ECO round
set sram_lead_limit 40.0
set sram_launch_limit 45.0
set sram_lag_limit -15.0
set sram_slower_cells {BUFx4f_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx2_ASAP7_75t_R}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# latest clock arrival of the registers that start a path into the macro
proc latest_launch {sram_clock register_clock_of} {
  set macro [get_full_name [get_cells -of_objects $sram_clock]]
  set inputs {}
  foreach pin [get_pins -filter "direction == input" $macro/*] {
    if {$pin ne $sram_clock} {
      lappend inputs $pin
    }
  }
  set latest ""
  foreach start [get_fanin -to $inputs -startpoints_only -flat] {
    set name [get_full_name [get_cells -quiet -of_objects $start]]
    if {![dict exists $register_clock_of $name]} continue
    set arrival [get_property [dict get $register_clock_of $name] arrival_max_rise]
    if {$latest eq "" || $arrival > $latest} {
      set latest $arrival
    }
  }
  return $latest
}

proc slow_early_srams {} {
  set register_clocks {}
  set sram_clocks {}
  set register_clock_of {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      lappend register_clocks $pin
      dict set register_clock_of [get_full_name [get_cells -of_objects $pin]] $pin
    }
  }

  # every clock pin of a macro, the regfiles' read and write clocks both
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        lappend sram_clocks [sta::db_to_sta_pin $iterm]
      }
    }
  }
  set register_mean [mean_arrival $register_clocks]
  set slowed 0
  set resized 0
  foreach pin $sram_clocks {
    set inst [[[[sta::sta_to_db_pin $pin] getNet] getFirstOutput] getInst]
    set latest [latest_launch $pin $register_clock_of]
    set steps [concat [list [regsub {_ASAP7_75t_(L|SL)$} [[$inst getMaster] getName] {_ASAP7_75t_R}]] $::sram_slower_cells]
    foreach slower $steps {
      set arrival [get_property $pin arrival_max_rise]
      set lead [expr {$register_mean - $arrival}]
      set launch [expr {$latest eq "" ? 0.0 : $latest - $arrival}]
      if {$lead <= $::sram_lead_limit && $launch <= $::sram_launch_limit} break
      set master [[$inst getMaster] getName]
      if {$slower eq $master || [lsearch -exact $steps $master] > [lsearch -exact $steps $slower]} continue
      set footprint [regsub {_ASAP7_75t_(R|L|SL)$} $master {}]
      replace_cell [$inst getName] $slower
      if {$register_mean - [get_property $pin arrival_max_rise] < $::sram_lag_limit} {
        replace_cell [$inst getName] $master
        break
      }
      puts [format "eco: SRAM clock %s leads the mean by %.1f ps and its latest register by %.1f ps, %s becomes %s" \
        [get_full_name $pin] $lead $launch [$inst getName] $slower]
      incr slowed
      if {[regsub {_ASAP7_75t_(R|L|SL)$} $slower {}] ne $footprint} {
        incr resized
      }
    }
  }
  puts "eco: $slowed SRAM clock buffer changes, $resized of them to another size"
  return $resized
}
