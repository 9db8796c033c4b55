source $::env(FLOW_DIR)/lib/flow.tcl
set design_input $::env(BASE_DIR)/6_final.def
source $::env(FLOW_DIR)/vsu/setup.tcl
source $::env(FLOW_DIR)/vsu/spares.tcl
set ::clock_tree_built 1
source $::env(FLOW_DIR)/vsu/scenes.tcl
source $::env(FLOW_DIR)/vsu/trunks.tcl
source $::env(FLOW_DIR)/vsu_eco/changes.tcl
set_routing_layers -signal M2-M5 -clock M6-M7
set block [ord::get_db_block]
set started [clock seconds]
set build $::env(BUILD_DIR)

# hold margin on the touched pins, in ps, as the base's repair keeps it
set hold_margin 10.0
if {[info exists ::env(ECO_HOLD_MARGIN)]} {
  set hold_margin $::env(ECO_HOLD_MARGIN)
}

# the base as signed off
set base_cells [cell_places]
set base_pins [net_pins]
set base_wires [wire_digests]
read_spef $::env(BASE_DIR)/6_final.spef
report_scenes

# change list
set masters {}
foreach {kind master count} [spare_mix] {
  dict set masters $kind $master
}
set statements [read_changes $::env(CHANGE_LIST)]
check_changes $statements $masters
set new_nets {}
foreach statement $statements {
  if {[dict get $statement type] eq "connect"} {
    set names [list [dict get $statement net]]
  } else {
    set names [dict values [dict get $statement pins]]
  }
  foreach name $names {
    if {[is_new_net $name] && $name ni $new_nets} {
      if {[$block findNet $name] ne "NULL"} {
        error "eco: new net $name is already in the base"
      }
      lappend new_nets $name
    }
  }
}

# each gate and flop takes the nearest free spare of its kind to the centroid
# of the pins that it joins: base nets and moved pins first, then the spares
# already taken on its new nets
set spares [spare_inventory]
set chosen {}
set taken {}
set placed_rows {}
set pending [lmap statement $statements {expr {[dict get $statement type] ne "connect" ? $statement : [continue]}}]
while {[llength $pending]} {
  set pick -1
  set pick_points {}
  for {set pass 0} {$pass < 2 && $pick < 0} {incr pass} {
    set index 0
    foreach statement $pending {
      lassign [statement_points $statement $statements $chosen] base_points spare_points
      if {($pass == 0 && [llength $base_points]) || ($pass == 1 && [llength $spare_points])} {
        set pick $index
        set pick_points [concat $base_points $spare_points]
        break
      }
      incr index
    }
  }
  if {$pick < 0} {
    error "eco: [join [lmap statement $pending {dict get $statement label}] {, }] join no base net and no chosen spare"
  }
  set statement [lindex $pending $pick]
  set pending [lreplace $pending $pick $pick]
  set x 0
  set y 0
  foreach point $pick_points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  set centroid [list [expr {$x / [llength $pick_points]}] [expr {$y / [llength $pick_points]}]]
  set kind [dict get $statement kind]
  set entry [nearest_free_spare $spares $kind $centroid $taken]
  if {$entry eq ""} {
    error "eco: no free spare of kind $kind for [dict get $statement label]"
  }
  set inst [lindex $entry 0]
  dict set chosen [dict get $statement label] $inst
  lappend taken [$inst getName]
  lappend placed_rows [list [dict get $statement label] $kind [$inst getName] [point_um [inst_centre $inst]] \
    [format %.1f [um [distance $centroid [inst_centre $inst]]]]]
}
set table [list [format "%-16s %-6s %-28s %-22s %s" label kind spare location distance_um]]
foreach row $placed_rows {
  lappend table [format "%-16s %-6s %-28s %-22s %s" {*}$row]
}
puts "eco: spares chosen"
puts [join $table "\n"]

# the flop's clock leaf, reset and chain
set flops {}
foreach statement $statements {
  if {[dict get $statement type] ne "flop"} continue
  set label [dict get $statement label]
  set line [dict get $statement line]
  set spare [dict get $chosen $label]
  set clock [dict get $statement clock]
  if {[regexp {^gate:(\S+)$} $clock -> gate_name]} {
    set gate [find_base_inst $gate_name]
    if {$gate eq "NULL" || ![is_clock_gate $gate]} {
      error "change list line $line: $gate_name is no clock gate"
    }
    set domain [clock_root [[$gate findITerm CLK] getNet]]
    set start [[$gate findITerm GCLK] getNet]
  } elseif {[regexp {^ungated:(\S+)$} $clock -> port]} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
      error "change list line $line: no clock port $port"
    }
    set domain $port
    set start [$bterm getNet]
  } else {
    error "change list line $line: clock takes gate:<clock gate> or ungated:<clock port>, not $clock"
  }
  if {$domain ni {core_clk fabric_clk}} {
    error "change list line $line: $clock has no clock domain at its root ('$domain')"
  }

  # reset: the synchronized reset of the leaf's own domain, on an input of
  # the gate that drives D
  set reset_net [find_base_net [dict get $statement reset]]
  if {$reset_net eq "NULL"} {
    error "change list line $line: no reset net [dict get $statement reset]"
  }
  set domain_resets [synchronized_reset $domain]
  if {$reset_net ni $domain_resets} {
    error "change list line $line: [dict get $statement reset] is not the synchronized reset of $domain\
      ([plain_name [[lindex $domain_resets 0] getName]] or a buffered copy)"
  }
  set d_net [dict get $statement pins D]
  set d_gate ""
  foreach other $statements {
    if {[dict get $other type] eq "gate" && [dict get $other pins Y] eq $d_net} {
      set d_gate $other
    }
  }
  if {![is_new_net $d_net] || $d_gate eq ""} {
    error "change list line $line: D must be a new net driven by a gate of the list"
  }
  set d_inputs [lmap {pin name} [dict get $d_gate pins] {expr {$pin ne "Y" ? $name : [continue]}}]
  if {[lsearch -exact [lmap name $d_inputs {find_base_net $name}] $reset_net] < 0} {
    error "change list line $line: the gate ahead of D ([dict get $d_gate label]) does not take the reset"
  }

  # nearest leaf of the tree, at the clock's own polarity
  set clock_point [iterm_point [$spare findITerm CLK]]
  set leaf ""
  foreach {net inverted} [clock_leaves $start] {
    if {$inverted} continue
    set reach [lindex [lsort -integer [lmap iterm [$net getITerms] {distance $clock_point [iterm_point $iterm]}]] 0]
    if {$leaf eq "" || $reach < $leaf_reach} {
      set leaf $net
      set leaf_reach $reach
    }
  }
  if {$leaf eq ""} {
    error "change list line $line: no leaf behind $clock"
  }

  # nearest chained flop of the same domain, whose place in the chain the
  # spare takes
  set centre [inst_centre $spare]
  set candidates {}
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    lappend candidates [list $inst [distance $centre [inst_centre $inst]]]
  }
  set successor ""
  foreach candidate [lsort -integer -index 1 $candidates] {
    set inst [lindex $candidate 0]
    if {[is_chained $inst] && [clock_root [[$inst findITerm CLK] getNet]] eq $domain} {
      set successor $inst
      break
    }
  }
  if {$successor eq ""} {
    error "change list line $line: no chained flop of $domain"
  }
  puts "eco: spare flop [$spare getName]"
  puts "eco: $label clock $clock ($domain), leaf [$leaf getName] at [format %.1f [um $leaf_reach]] um,\
    reset [dict get $statement reset], chain before [plain_name [$successor getName]]"
  lappend flops [dict create label $label spare $spare leaf $leaf successor $successor domain $domain]
}

# hold on the base pins that the change moves, from the signed-off parasitics
set touched_pins {}
foreach statement $statements {
  if {[dict get $statement type] eq "connect"} {
    lappend touched_pins [[find_base_inst [dict get $statement inst]] findITerm [dict get $statement pin]]
  }
}
foreach flop $flops {
  lappend touched_pins [[dict get $flop successor] findITerm SI]
}
set hold_before {}
foreach iterm $touched_pins {
  dict set hold_before [pin_label $iterm] [hold_slack $iterm]
}
set leaf_pins {}
foreach flop $flops {
  foreach iterm [[dict get $flop leaf] getITerms] {
    set inst [$iterm getInst]
    if {[is_register $inst] && [$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
      foreach pin {D SI} {
        if {[$inst findITerm $pin] ne "NULL"} {
          lappend leaf_pins [$inst findITerm $pin]
        }
      }
    }
  }
}
set leaf_hold_before [tcl::mathfunc::min 1e30 {*}[lmap iterm $leaf_pins {hold_slack $iterm}]]

# rewiring: spare inputs leave the tie-low net, outputs drive the new nets,
# moved pins change nets, and each flop joins its leaf and its chain
foreach name $new_nets {
  odb::dbNet_create $block $name
}
foreach statement $statements {
  if {[dict get $statement type] eq "connect"} continue
  set inst [dict get $chosen [dict get $statement label]]
  regexp {^spare_(r[0-9]+c[0-9]+)_} [$inst getName] -> cluster
  dict for {pin name} [dict get $statement pins] {
    switch -glob $name {
      tie0 { set net [low_net $cluster] }
      tie1 {
        set high [[$block findInst spare_${cluster}_tiehi_0] findITerm H]
        if {[$high getNet] eq "NULL"} {
          $high connect [odb::dbNet_create $block spare_${cluster}_high]
        }
        set net [$high getNet]
      }
      eco_* { set net [$block findNet $name] }
      default { set net [find_base_net $name] }
    }
    move_pin [$inst findITerm $pin] $net
  }
}
foreach statement $statements {
  if {[dict get $statement type] ne "connect"} continue
  set name [dict get $statement net]
  set net [expr {[is_new_net $name] ? [$block findNet $name] : [find_base_net $name]}]
  move_pin [[find_base_inst [dict get $statement inst]] findITerm [dict get $statement pin]] $net
}
foreach flop $flops {
  set spare [dict get $flop spare]
  set successor [dict get $flop successor]
  set chain_net [[$successor findITerm SI] getNet]
  move_pin [$spare findITerm CLK] [dict get $flop leaf]
  move_pin [$spare findITerm SE] [[$successor findITerm SE] getNet]
  move_pin [$spare findITerm SI] $chain_net
  move_pin [$successor findITerm SI] [[$spare findITerm QN] getNet]
  lappend touched_pins [$spare findITerm D] [$spare findITerm SI]
}

# hold cells from the spare buffers of the nearest cluster, one more in front
# of a pin each time that it stays under the margin
set hold_cells {}
proc insert_hold_cell {iterm} {
  global spares taken hold_cells block placed_rows
  set point [iterm_point $iterm]
  set entry [nearest_free_spare $spares buf $point $taken]
  if {$entry eq ""} {
    error "eco: no free spare buffer left for hold on [pin_label $iterm]"
  }
  set buffer [lindex $entry 0]
  lappend taken [$buffer getName]
  set index [llength $hold_cells]
  set net [odb::dbNet_create $block eco_hold_$index]
  move_pin [$buffer findITerm A] [$iterm getNet]
  move_pin [$buffer findITerm Y] $net
  move_pin $iterm $net
  lappend hold_cells [$buffer getName]
  lappend placed_rows [list hold_$index buf [$buffer getName] [point_um [inst_centre $buffer]] \
    [format %.1f [um [distance $point [inst_centre $buffer]]]]]
  puts "eco: hold cell [$buffer getName] ahead of [pin_label $iterm]"
}

proc repair_touched_hold {pins margin} {
  for {set pass 0} {$pass < 8} {incr pass} {
    set short {}
    foreach iterm $pins {
      if {[hold_slack $iterm] < $margin} {
        lappend short $iterm
      }
    }
    if {![llength $short]} break
    foreach iterm $short {
      insert_hold_cell $iterm
    }
    estimate_parasitics -placement
  }
}

# estimated parasitics for the first hold cells, then routing and extraction
# until every touched pin meets the margin on the extracted wires
estimate_parasitics -placement
repair_touched_hold $touched_pins $hold_margin
set reference $base_pins
for {set round 1} {1} {incr round} {
  set now [net_pins]
  set reroute [changed_nets $reference $now]
  set reference $now
  puts "eco: round $round, [llength $reroute] nets to route"
  set violations [route_changed $reroute $build/6_eco_$round]
  extract_routes 6_eco_$round
  set short [lmap iterm $touched_pins {expr {[hold_slack $iterm] < $hold_margin ? $iterm : [continue]}}]
  if {![llength $short] || $round == 4} break
  puts "eco: round $round leaves [llength $short] touched pins under $hold_margin ps of hold"
  foreach iterm $short {
    insert_hold_cell $iterm
  }
}
report_scenes
if {$violations > 0} {
  error "eco: $violations router violations left, see $build/6_eco_${round}_drc.rpt"
}
if {[llength $short]} {
  error "eco: hold stays under $hold_margin ps on [join [lmap iterm $short {pin_label $iterm}] {, }]"
}

# every cell keeps its master, place and orientation
set after_cells [cell_places]
set moved {}
dict for {name place} $base_cells {
  if {![dict exists $after_cells $name] || [dict get $after_cells $name] ne $place} {
    lappend moved $name
  }
}
if {[dict size $after_cells] != [dict size $base_cells] || [llength $moved]} {
  error "eco: cells changed: [dict size $base_cells] before, [dict size $after_cells] after, [llength $moved] differ\
    ([join [lrange $moved 0 9] {, }])"
}
puts "eco: [dict size $after_cells] cells kept their master, place and orientation"

# nets whose wiring changed, and those among them that the change did not touch
set changed [changed_nets $base_pins [net_pins]]
set after_wires [wire_digests]
set rerouted {}
dict for {name digest} $after_wires {
  if {![dict exists $base_wires $name] || [dict get $base_wires $name] ne $digest} {
    lappend rerouted $name
  }
}
set bystanders [lmap name $rerouted {expr {$name ni $changed ? $name : [continue]}}]
puts "eco: [llength $rerouted] nets rerouted"
foreach name $rerouted {
  puts "eco: rerouted [plain_name $name][expr {$name in $bystanders ? { (pins unchanged)} : {}}]"
}
if {[llength $bystanders]} {
  puts "eco: [llength $bystanders] rerouted nets kept their pins"
}

# hold and setup on the touched pins after extraction
set hold_rows [list [format "%-60s %10s %10s %10s" pin hold_base hold_eco setup_eco]]
foreach iterm $touched_pins {
  set name [pin_label $iterm]
  set before [expr {[dict exists $hold_before $name] ? [slack_text [dict get $hold_before $name]] : "new"}]
  lappend hold_rows [format "%-60s %10s %10s %10s" $name $before [slack_text [hold_slack $iterm]] \
    [slack_text [setup_slack $iterm]]]
}
set leaf_hold_after [tcl::mathfunc::min 1e30 {*}[lmap iterm $leaf_pins {hold_slack $iterm}]]
lappend hold_rows "leaf registers, worst hold: [slack_text $leaf_hold_before] ps before, [slack_text $leaf_hold_after] ps after"
puts [join $hold_rows "\n"]
if {$leaf_hold_after < 0} {
  error "eco: the leaf that gained a sink fails hold ([slack_text $leaf_hold_after] ps)"
}
set late [lmap iterm $touched_pins {expr {[setup_slack $iterm] < 0 ? [pin_label $iterm] : [continue]}}]
if {[llength $late]} {
  error "eco: setup fails on [join $late {, }]; the spares chosen lie too far from their nets"
}

check_antennas -report_file $build/6_eco_antenna.rpt
write_stage 6_eco

set seconds [expr {[clock seconds] - $started}]
set report [open $build/eco_report.txt w]
puts $report "Change list: $::env(CHANGE_LIST)"
puts $report "Base: $::env(BASE_DIR)/6_final.def\n"
puts $report "Spares used\n[join $table "\n"]"
foreach row [lrange $placed_rows [expr {[llength $table] - 1}] end] {
  puts $report [format "%-16s %-6s %-28s %-22s %s" {*}$row]
}
foreach flop $flops {
  puts $report "\nFlop [dict get $flop label]: [[dict get $flop spare] getName] on leaf [[dict get $flop leaf] getName],\
    chained before [plain_name [[dict get $flop successor] getName]]"
}
puts $report "\nHold and setup on the touched pins (ps)\n[join $hold_rows "\n"]"
puts $report "\nNets rerouted: [llength $rerouted], of which [llength $bystanders] kept their pins"
foreach name $rerouted {
  puts $report "  [plain_name $name][expr {$name in $bystanders ? { (pins unchanged)} : {}}]"
}
puts $report "\nRouter violations: $violations; cells changed: 0; rounds: $round"
puts $report "Run time: $seconds s"
close $report
puts "eco: done in $seconds s"
