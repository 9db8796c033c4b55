# change list statements, each a dict with its line
proc read_changes {path} {
  set statements {}
  set listing [open $path]
  set number 0
  foreach line [split [read $listing] "\n"] {
    incr number
    set line [string trim [lindex [split $line "#"] 0]]
    if {$line eq ""} continue
    set words [regexp -all -inline {\S+} $line]
    set pins {}
    switch [lindex $words 0] {
      gate {
        if {[llength $words] < 4} {
          error "change list line $number: gate <label> <kind> <pin>=<net> ... Y=<net>"
        }
        foreach word [lrange $words 3 end] {
          if {![regexp {^([A-Za-z0-9]+)=(\S+)$} $word -> pin net]} {
            error "change list line $number: cannot read '$word'"
          }
          dict set pins $pin $net
        }
        lappend statements [dict create type gate line $number label [lindex $words 1] \
          kind [lindex $words 2] pins $pins]
      }
      flop {
        foreach word [lrange $words 2 end] {
          if {![regexp {^(D|QN|clock|reset)=(\S+)$} $word -> key value]} {
            error "change list line $number: cannot read '$word'"
          }
          dict set pins $key $value
        }
        foreach key {D QN clock reset} {
          if {![dict exists $pins $key]} {
            error "change list line $number: flop without $key"
          }
        }
        lappend statements [dict create type flop line $number label [lindex $words 1] \
          kind dff pins [dict create D [dict get $pins D] QN [dict get $pins QN]] \
          clock [dict get $pins clock] reset [dict get $pins reset]]
      }
      connect {
        if {[llength $words] != 4} {
          error "change list line $number: connect <instance> <pin> <net>"
        }
        lassign $words - inst pin net
        lappend statements [dict create type connect line $number inst $inst pin $pin net $net]
      }
      default {
        error "change list line $number: unknown statement '[lindex $words 0]'"
      }
    }
  }
  close $listing
  return $statements
}

# names as the list gives them, with the brackets that DEF escapes
proc def_name {name} {
  return [string map {\[ \\\[ \] \\\]} $name]
}

proc plain_name {name} {
  return [string map {\\ {}} $name]
}

proc find_base_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [def_name $name]]
  }
  return $net
}

proc find_base_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [def_name $name]]
  }
  return $inst
}

proc is_new_net {name} {
  return [string match eco_* $name]
}

proc is_tie {name} {
  return [expr {$name in {tie0 tie1}}]
}

proc signal_pins {master direction} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[$mterm getIoType] eq $direction} {
      lappend pins [$mterm getName]
    }
  }
  return [lsort $pins]
}

# the list checked against the spare mix and the base: every input of a kind
# given, outputs only on new nets, each new net with one driver and a load
proc check_changes {statements mix} {
  set drivers {}
  set loads {}
  foreach statement $statements {
    set line [dict get $statement line]
    switch [dict get $statement type] {
      gate {
        set kind [dict get $statement kind]
        if {$kind in {dff tielo tiehi} || ![dict exists $mix $kind]} {
          error "change list line $line: no spare gate of kind '$kind'"
        }
        set master [[ord::get_db] findMaster [dict get $mix $kind]]
        set inputs [signal_pins $master INPUT]
        set outputs [signal_pins $master OUTPUT]
        set given [lsort [dict keys [dict get $statement pins]]]
        if {$given ne [lsort [concat $inputs $outputs]]} {
          error "change list line $line: $kind takes [join [concat $inputs $outputs] {, }], not [join $given {, }]"
        }
        foreach pin $inputs {
          lappend loads [dict get $statement pins $pin]
        }
        foreach pin $outputs {
          lappend drivers [dict get $statement pins $pin] $line
        }
      }
      flop {
        lappend loads [dict get $statement pins D]
        lappend drivers [dict get $statement pins QN] $line
      }
      connect {
        set inst [find_base_inst [dict get $statement inst]]
        if {$inst eq "NULL"} {
          error "change list line $line: no instance [dict get $statement inst]"
        }
        set iterm [$inst findITerm [dict get $statement pin]]
        if {$iterm eq "NULL" || ![$iterm isInputSignal]} {
          error "change list line $line: [dict get $statement inst] has no input pin [dict get $statement pin]"
        }
        if {[is_tie [dict get $statement net]]} {
          error "change list line $line: a moved pin takes a base or a new net, not a tie"
        }
        lappend loads [dict get $statement net]
      }
    }
  }
  set driven {}
  foreach {name line} $drivers {
    if {![is_new_net $name]} {
      error "change list line $line: output net $name is no new net (eco_*); outputs are never moved"
    }
    if {[dict exists $driven $name]} {
      error "change list line $line: $name has a second driver (line [dict get $driven $name])"
    }
    dict set driven $name $line
  }
  foreach name [lsort -unique $loads] {
    if {[is_tie $name]} continue
    if {[is_new_net $name]} {
      if {![dict exists $driven $name]} {
        error "change list: new net $name has no driver"
      }
    } elseif {[find_base_net $name] eq "NULL"} {
      error "change list: no net $name in the base"
    }
  }
  dict for {name line} $driven {
    if {$name ni $loads} {
      error "change list line $line: new net $name drives nothing"
    }
  }
}

# spares by kind: instance, cluster and place
proc spare_inventory {} {
  set spares {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^spare_(r[0-9]+c[0-9]+)_([a-z0-9]+)_[0-9]+$} [$inst getName] -> cluster kind]} {
      dict lappend spares $kind [list $inst $cluster]
    }
  }
  return $spares
}

proc low_net {cluster} {
  return [[ord::get_db_block] findNet spare_${cluster}_low]
}

# free: every input on the cluster's tie-low net, no output connected
proc is_free {inst cluster} {
  set low [low_net $cluster]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne $low} {
      return 0
    }
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc iterm_point {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    return [inst_centre [$iterm getInst]]
  }
  return [list $x $y]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc nearest_free_spare {spares kind point taken} {
  set best ""
  set best_distance ""
  foreach entry [dict get $spares $kind] {
    lassign $entry inst cluster
    if {[$inst getName] in $taken || ![is_free $inst $cluster]} continue
    set d [distance $point [inst_centre $inst]]
    if {$best eq "" || $d < $best_distance} {
      set best $entry
      set best_distance $d
    }
  }
  return $best
}

# pins that a gate or flop joins: those on base nets and moved pins, and
# the spares already chosen on its new nets
proc statement_points {statement statements chosen} {
  set base_points {}
  set spare_points {}
  foreach name [dict values [dict get $statement pins]] {
    if {[is_tie $name]} continue
    if {![is_new_net $name]} {
      foreach iterm [[find_base_net $name] getITerms] {
        lappend base_points [iterm_point $iterm]
      }
      continue
    }
    foreach other $statements {
      if {[dict get $other type] eq "connect"} {
        if {[dict get $other net] eq $name} {
          set inst [find_base_inst [dict get $other inst]]
          lappend base_points [iterm_point [$inst findITerm [dict get $other pin]]]
        }
      } elseif {[dict exists $chosen [dict get $other label]] && $name in [dict values [dict get $other pins]]} {
        lappend spare_points [inst_centre [dict get $chosen [dict get $other label]]]
      }
    }
  }
  return [list $base_points $spare_points]
}

proc point_um {point} {
  return [format "(%.2f, %.2f)" [um [lindex $point 0]] [um [lindex $point 1]]]
}

# clock tree cells passed on the way to the leaves
proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
  return [regexp {^(INV|CKINV)} [[$inst getMaster] getName]]
}

proc is_register {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

proc is_clock_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# the clock port at the root of a net, through buffers, inverters and clock gates
proc clock_root {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[is_clock_gate $inst]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_buffer $inst] || [is_inverter $inst]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# leaf nets behind a start net: nets that reach register clock pins through
# buffers and inverters alone, with their polarity
proc clock_leaves {start} {
  set leaves {}
  set queue [list $start 0]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net inverted]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[is_register $inst] && $pin eq "CLK"} {
        incr registers
      } elseif {$pin eq "A" && ([is_buffer $inst] || [is_inverter $inst])} {
        set next [output_net $inst]
        if {$next ne "NULL"} {
          lappend queue $next [expr {$inverted ^ [is_inverter $inst]}]
        }
      }
    }
    if {$registers} {
      lappend leaves $net $inverted
    }
  }
  return $leaves
}

# nets that are the named source through buffers and inverters
proc buffered_copies {net} {
  set copies [list $net]
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "A" && ([is_buffer $inst] || [is_inverter $inst])} {
        set next [output_net $inst]
        if {$next ne "NULL" && $next ni $copies} {
          lappend copies $next
          lappend queue $next
        }
      }
    }
  }
  return $copies
}

proc comes_from_port {net port depth} {
  for {set k 0} {$k < $depth && $net ne "NULL"} {incr k} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {!([is_buffer $inst] || [is_inverter $inst])} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}

# the synchronized reset of a domain: the gate that joins the domain's reset
# source with test_mode, and every buffered or inverted copy of its output.
# core_clk takes its source from the last stage of u_core_reset_sync, and
# fabric_clk from fabric_rst_n, which the fabric domain takes directly
proc synchronized_reset {domain} {
  set block [ord::get_db_block]
  switch $domain {
    core_clk {
      set source NULL
      foreach inst [$block getInsts] {
        if {[string match {u_core_reset_sync.stage2*} [$inst getName]] && [is_register $inst]} {
          set source [[$inst findITerm QN] getNet]
        }
      }
    }
    fabric_clk {
      set source [[$block findBTerm fabric_rst_n] getNet]
    }
    default {
      error "eco: no reset known for domain $domain"
    }
  }
  if {$source eq "NULL"} {
    error "eco: the reset source of $domain is missing"
  }
  foreach net [buffered_copies $source] {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_buffer $inst] || [is_inverter $inst] || [is_register $inst]} continue
      foreach other [$inst getITerms] {
        if {$other eq $iterm || ![$other isInputSignal] || [$other getNet] eq "NULL"} continue
        if {[comes_from_port [$other getNet] test_mode 6]} {
          return [buffered_copies [output_net $inst]]
        }
      }
    }
  }
  error "eco: no gate joins the reset of $domain with test_mode"
}

# a chained flop: its scan input comes from another flop's output or a scan
# port, through buffers and inverters at most
proc is_chained {inst} {
  set net [[$inst findITerm SI] getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [string match scan_in* [[lindex $ports 0] getName]]
    }
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set source [$driver getInst]
    if {[is_register $source]} {
      return [expr {[[$driver getMTerm] getName] eq "QN"}]
    }
    if {!([is_buffer $source] || [is_inverter $source])} {
      return 0
    }
    set net [[$source findITerm A] getNet]
  }
  return 0
}

# pin names as timing knows them
proc sta_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc pin_label {iterm} {
  return [plain_name [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
}

proc hold_slack {iterm} {
  set slack [get_property [sta_pin $iterm] slack_min]
  if {$slack eq "" || $slack eq "INF"} {
    return 1e30
  }
  return $slack
}

proc setup_slack {iterm} {
  set slack [get_property [sta_pin $iterm] slack_max]
  if {$slack eq "" || $slack eq "INF"} {
    return 1e30
  }
  return $slack
}

proc slack_text {slack} {
  if {$slack >= 1e29} {
    return "untimed"
  }
  return [format %.1f $slack]
}

proc move_pin {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# new wires for the nets whose pins changed, with every other wired net held
# as it is; a further call goes on from the wires of the one before
proc route_changed {names stem} {
  set block [ord::get_db_block]
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set held {}
  set open {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} {
      lappend held $net
    } elseif {[$net getName] ni $names && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend open [$net getName]
    }
  }
  if {[llength $open]} {
    puts "eco: [llength $open] unwired nets route too: [join [lrange $open 0 9] { }]"
  }
  hold_nets $held
  global_route -congestion_report_file ${stem}_congestion.rpt
  for {set call 1} {$call <= 3} {incr call} {
    detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc ${stem}_drc.rpt -verbose 1
    set violations [violation_count ${stem}_drc.rpt]
    puts "eco: route call $call, $violations violations"
    if {$violations == 0} break
  }
  release_nets $held
  return $violations
}

proc extract_routes {name} {
  set spef $::env(BUILD_DIR)/$name.spef
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules -allow_connection_faults
  write_spef $spef
  read_spef $spef
}

# pins of every signal net, to find the nets whose pins changed
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

proc changed_nets {before after} {
  set changed {}
  dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      lappend changed $name
    }
  }
  dict for {name pins} $before {
    if {![dict exists $after $name]} {
      lappend changed $name
    }
  }
  return [lsort -unique $changed]
}

# the wiring of every net as its encoded path
proc wire_digests {} {
  set digests {}
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      dict set digests [$net getName] {}
      continue
    }
    set data {}
    for {set i 0} {$i < [$wire count]} {incr i} {
      lappend data [$wire getOpcode $i] [$wire getData $i]
    }
    dict set digests [$net getName] $data
  }
  return $digests
}

proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $places
}
