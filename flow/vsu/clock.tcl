source $::env(FLOW_DIR)/lib/flow.tcl
set design_input $::env(BUILD_DIR)/3_place.def
source $::env(FLOW_DIR)/vsu/setup.tcl
source $::env(FLOW_DIR)/vsu/spares.tcl
keep_spares
source $::env(KIT_DIR)/clock_rules.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set centre_y [um [expr {([$core yMin] + [$core yMax]) / 2}]]
set trunk_cell BUFx24_ASAP7_75t_SL
set trunk_inverter INVx13_ASAP7_75t_SL
set sram_clock_cell BUFx6f_ASAP7_75t_L
set local_cells {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}

proc pin_x {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  set box [$iterm getBBox]
  return [um [expr {([$box xMin] + [$box xMax]) / 2}]]
}

proc output_net {inst} {
  foreach iterm [[sta::sta_to_db_inst $inst] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
}

proc sinks_of {net_name} {
  return [get_pins -of_objects [get_nets $net_name] -filter "direction == input"]
}

proc passes_clock {inst} {
  set cell [lindex [get_lib_cells -quiet [[$inst getMaster] getName]] 0]
  return [expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
}

# a buffer at every port; buffer_ports leaves out the clocks, whose roots come
# with the trees, and the inputs under case analysis
buffer_ports -inputs -outputs -buffer_cell BUFx4f_ASAP7_75t_R
foreach port [get_ports -filter "direction == input"] {
  set name [get_full_name $port]
  if {$name in {core_clk fabric_clk}} continue
  set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port] -filter "direction == input"]
  if {[llength $loads] == 0} continue
  if {[llength $loads] == 1 && [passes_clock [[sta::sta_to_db_pin [lindex $loads 0]] getInst]]} continue
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -net [get_full_name [get_nets -of_objects $port]] \
    -buffer_name port_buffer -net_name port_buffer
}
pad_listed_masters
detailed_placement

# SRAM clock pins leave the tree while it is built, so the builder does not
# put them on a macro tree of their own
set sram_clocks {}
foreach pin [sinks_of core_clk] {
  if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
    lappend sram_clocks [sta::sta_to_db_pin $pin]
  }
}
foreach iterm $sram_clocks {
  $iterm disconnect
}
puts "clock: [llength $sram_clocks] SRAM clock pins set aside"

# clock gates leave the tree too and later hang on a trunk of their own, so
# that the gate's own delay and the tree behind it start early and the gated
# registers arrive with the rest
proc set_aside_gates {port} {
  set gates {}
  foreach pin [sinks_of $port] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lappend gates $iterm
    }
  }
  foreach iterm $gates {
    $iterm disconnect
  }
  puts "clock: [llength $gates] clock gates of $port set aside"
  return $gates
}
set gate_clocks [set_aside_gates core_clk]

# the fabric gates likewise wait for the fabric tree and then hang on its root
set fabric_gate_clocks [set_aside_gates fabric_clk]

# the group gates drive their own trees from a branch of the trunk, where
# the gate of the smallest size gave 60 to 70 ps and slow edges; a gate that
# drove its registers without a tree gave them 160 ps edges and 80 ps of wire
set tree_gate_cell [[ord::get_db] findMaster ICGx2_ASAP7_75t_R]
foreach iterm [concat $gate_clocks $fabric_gate_clocks] {
  set gate [$iterm getInst]
  if {![string match g_lane* [$gate getName]]} {
    $gate swapMaster $tree_gate_cell
  }
}

# A group's registers can spread over 60 um, and a gate left at one end of
# them gave its tree up to 25 ps more than its neighbours and set the SRAM
# input lead (route-err-c), so each group gate moves to the centre of its
# registers before the trees are built
foreach iterm [concat $gate_clocks $fabric_gate_clocks] {
  set gate [$iterm getInst]
  if {[string match g_lane* [$gate getName]]} continue
  set x 0
  set y 0
  set count 0
  foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![$load isInputSignal]} continue
    lassign [[$load getInst] getLocation] load_x load_y
    incr x $load_x
    incr y $load_y
    incr count
  }
  if {$count} {
    $gate setLocation [expr {$x / $count}] [expr {$y / $count}]
  }
}
pad_listed_masters
detailed_placement

# core_clk trunk along the centre line: a balanced binary split of the sinks
# by x, so that every rib sees the same buffers and wire lengths from the root.
# Each level stands four rows above the one before: the trunk spacing rule
# leaves one M6 track in four, and levels on one line took the tracks over
# each other's pins
set rib_depth 3
set rib_nets {}
set upper_spans {}
set level_step [expr {4 * [um [[[lindex [$block getRows] 0] getSite] getHeight]]}]
proc trunk_branch {loads low high depth name} {
  set x [expr {($low + $high) / 2.0}]
  set y [expr {$::centre_y + $depth * $::level_step}]
  set inst [insert_buffer -buffer_cell $::trunk_cell -load_pins $loads \
    -location [list $x $y] -buffer_name $name -net_name $name]
  set net [output_net $inst]
  if {$depth == $::rib_depth - 2} {
    dict set ::upper_spans [$net getName] [list $low $high]
  }
  if {$depth == $::rib_depth} {
    lappend ::rib_nets [$net getName]
    dict set ::rib_spans [$net getName] [list $low $high]
    return $inst
  }
  set west {}
  set east {}
  foreach pin $loads {
    if {[pin_x $pin] < $x} {
      lappend west $pin
    } else {
      lappend east $pin
    }
  }
  trunk_branch $west $low $x [expr {$depth + 1}] ${name}_west
  trunk_branch $east $x $high [expr {$depth + 1}] ${name}_east
  return $inst
}
set core_left [um [$core xMin]]
set core_right [um [$core xMax]]
set centre [trunk_branch [sinks_of core_clk] $core_left $core_right 0 core_clock_trunk]
puts "clock: [llength $rib_nets] ribs"

# root at the port and repeaters on the way to the centre, at most 120 um
# apart; each stage costs more insertion than the wire it saves
set root_x [expr {$core_left + 2.0}]
set root [insert_buffer -buffer_cell $trunk_cell -net core_clk -location [list $root_x [expr {$centre_y - $level_step}]] \
  -buffer_name core_clock_root -net_name core_clock_root]
set span [expr {($core_left + $core_right) / 2.0 - $root_x}]
set repeaters [expr {int(ceil($span / 120.0)) - 1}]
set load [get_pins -of_objects $centre -filter "direction == input"]
for {set i $repeaters} {$i > 0} {incr i -1} {
  set x [expr {$root_x + $i * $span / ($repeaters + 1)}]
  set repeater [insert_buffer -buffer_cell $trunk_cell -load_pins $load -location [list $x [expr {$centre_y - $level_step}]] \
    -buffer_name core_clock_repeater -net_name core_clock_repeater]
  set load [get_pins -of_objects $repeater -filter "direction == input"]
}

# the trunk stages after the root become inverters, which are faster than
# buffers. The root stays a buffer, as the port's own, and where the stages
# after it are odd in count the first of them does too, so that the ribs see
# the clock in phase
set inverter [[ord::get_db] findMaster $trunk_inverter]
set kept [list [get_full_name $root]]
if {(1 + $repeaters + $rib_depth) % 2} {
  lappend kept [get_full_name [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $root -filter "direction == output"]] -filter "direction == input"]]]
}
foreach inst [$block getInsts] {
  if {![string match core_clock_* [$inst getName]] || [$inst getName] in $kept} continue
  $inst swapMaster $inverter
}

# fabric_clk root beside its port; its registers sit in the west zone
set fabric_root [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net fabric_clk \
  -location [list $root_x [expr {$centre_y - 2 * $level_step}]] -buffer_name fabric_clock_root -net_name fabric_clock_root]

# local trees under each rib, under the fabric root and behind each clock gate
set tree_nets [concat $rib_nets [[output_net $fabric_root] getName]]
set group_tree_nets {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} continue
  if {[string match g_lane* [$inst getName]]} {
    lappend tree_nets [$gated getName]
  } else {
    lappend group_tree_nets [$gated getName]
  }
}
clock_tree_synthesis -clk_nets [concat $tree_nets $group_tree_nets] -buf_list $local_cells -apply_ndr none -max_skew 40

proc pin_location {iterm} {
  set box [$iterm getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
# Dozens of gates as loads of a span net would stretch it and move every rib
# below it, so the gates take a trunk of their own, which leaves the clock
# trunk its load: a buffer from the net into the trunk's centre, a buffer for
# each span beside the span's driver, and a buffer for each group of at most
# eight gates under one rib; the groups of the two ribs beside the centre
# hang on the first buffer, since the span buffers are farthest from them.
# Three buffers from the repeater bring the clock to the gates about when the
# four inverters of the clock trunk bring it to the span nets. Gated trees behind buffers on the span nets, or on an
# inverter from the net above them, came 20 to 100 ps after the ribs and set
# the insertion delay. In vsu the two lane gates on a span net, as released,
# slowed the ribs beside them by 20 ps, so they join the gates' trunk
set lane_gate_clocks {}
set group_gate_clocks {}
set group_gate_clocks $gate_clocks
set gate_branch_cell BUFx12f_ASAP7_75t_SL
set gates_per_branch 8
set gate_branches 0
set centre_inst [sta::sta_to_db_inst $centre]
set centre_input [[$centre_inst findITerm A] getNet]
lassign [$centre_inst getLocation] centre_x centre_inst_y
set centre_x_um [expr {($core_left + $core_right) / 2.0}]
set gate_root [odb::dbInst_create $block [[ord::get_db] findMaster $trunk_cell] core_clock_gate_root]
set gate_root_net [odb::dbNet_create $block core_clock_gate_root_net]
[$gate_root findITerm A] connect $centre_input
[$gate_root findITerm Y] connect $gate_root_net
$gate_root setLocation $centre_x [expr {$centre_inst_y - 2 * [dbu $level_step]}]
$gate_root setPlacementStatus PLACED
foreach net_name [dict keys $upper_spans] {
  lassign [dict get $upper_spans $net_name] low high
  set span_driver [[[$block findNet $net_name] getFirstOutput] getInst]
  lassign [$span_driver getLocation] span_x span_y
  set gate_driver [odb::dbInst_create $block [[ord::get_db] findMaster $trunk_cell] ${net_name}_gates]
  set span_gate_net [odb::dbNet_create $block [$gate_driver getName]_net]
  [$gate_driver findITerm A] connect $gate_root_net
  [$gate_driver findITerm Y] connect $span_gate_net
  $gate_driver setLocation $span_x [expr {$centre_inst_y - 2 * [dbu $level_step]}]
  $gate_driver setPlacementStatus PLACED
  foreach {half_low half_high} [list $low $high] {
    set gate_net $span_gate_net

    foreach rib_name $rib_nets {
      lassign [dict get $rib_spans $rib_name] rib_low rib_high
      if {$rib_low < $half_low || $rib_high > $half_high} continue
      set placed {}
      foreach iterm $group_gate_clocks {
        lassign [pin_location $iterm] gate_x gate_y
        if {$gate_x < $rib_low || $gate_x >= $rib_high} continue
        lappend placed [list $gate_y $gate_x $iterm]
      }
      set placed [lsort -real -index 0 $placed]
      set rib_count [llength $placed]
      set rib_net_of_gates $gate_net
      if {abs($rib_low - $centre_x_um) < 1.0 || abs($rib_high - $centre_x_um) < 1.0} {
        set rib_net_of_gates $gate_root_net
      }
      set branches [expr {($rib_count + $gates_per_branch - 1) / $gates_per_branch}]
      for {set branch_index 0} {$branch_index < $branches} {incr branch_index} {
        set first [expr {$branch_index * $rib_count / $branches}]
        set last [expr {($branch_index + 1) * $rib_count / $branches - 1}]
        set chunk [lrange $placed $first $last]
        set chunk_x 0.0
        set chunk_y 0.0
        foreach entry $chunk {
          set chunk_y [expr {$chunk_y + [lindex $entry 0]}]
          set chunk_x [expr {$chunk_x + [lindex $entry 1]}]
        }
        set branch [odb::dbInst_create $block [[ord::get_db] findMaster $gate_branch_cell] core_clock_gate_branch_$gate_branches]
        set branch_net [odb::dbNet_create $block core_clock_gate_branch_net_$gate_branches]
        [$branch findITerm A] connect $rib_net_of_gates
        [$branch findITerm Y] connect $branch_net
        foreach entry $chunk {
          [lindex $entry 2] connect $branch_net
        }
        $branch setLocation [dbu [expr {$chunk_x / [llength $chunk]}]] [dbu [expr {$chunk_y / [llength $chunk]}]]
        $branch setPlacementStatus PLACED
        puts "clock: branch $gate_branches with [llength $chunk] clock gates under $rib_name"
        incr gate_branches
      }
    }
  }
}

# The lane gates drive the deepest gated trees, over 560 registers each, and
# behind a branch buffer their registers came 30 ps after the ribs and set
# the insertion delay (route-err-d); they take the net above their branch
foreach iterm $group_gate_clocks {
  if {![string match g_lane* [[$iterm getInst] getName]]} continue
  set branch_net [$iterm getNet]
  set branch [[$branch_net getFirstOutput] getInst]
  $iterm disconnect
  $iterm connect [[$branch findITerm A] getNet]
  set loads [lmap load [$branch_net getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
  if {[llength $loads] == 0} {
    odb::dbInst_destroy $branch
    odb::dbNet_destroy $branch_net
  }
}

foreach iterm $fabric_gate_clocks {
  $iterm connect [output_net $fabric_root]
}

# SRAM clock pins hang on the rib over them through one buffer under the
# macro, which clocks them ahead of their registers: hold on the SRAM inputs
# gains what setup there can spare, and the read paths gain as much. The
# buffer stands 5 um below the macro, clear of the straps over its halo, so
# that the rib can reach it on M6 and M7
foreach iterm $sram_clocks {
  set box [$iterm getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  foreach net_name $rib_nets {
    lassign [dict get $rib_spans $net_name] low high
    if {$x >= $low && $x < $high} {
      $iterm connect [$block findNet $net_name]
    }
  }
  set macro_bottom [um [[[$iterm getInst] getBBox] yMin]]
  set pin [sta::db_to_sta_pin $iterm]
  insert_buffer -buffer_cell $sram_clock_cell -load_pins $pin -location [list $x [expr {$macro_bottom - 5.0}]] \
    -buffer_name sram_clock -net_name sram_clock
}

# tree cells and the clock gates on the trunk leave the M8 strap windows,
# where the grid's M6 and M7 via pads leave the trunk rule no track near their
# pins
proc tree_cells {net} {
  set cells {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend cells $inst
      continue
    }
    if {![passes_clock $inst]} continue
    lappend cells $inst {*}[tree_cells [output_net [sta::db_to_sta_inst $inst]]]
  }
  return $cells
}
set windows {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M8"} {
        lappend windows [list [expr {[$box yMin] - [dbu 0.5]}] [expr {[$box yMax] + [dbu 0.5]}]]
      }
    }
  }
}
# The bottom rows leave the trunk rule no way up to M6 either, and a tree
# cell whose pin lies under an M5 strap of the grid had its via stack to M6
# shorted to that strap; such a cell moves clear of the strap
set core_bottom [[$block getCoreArea] yMin]
lappend windows [list [expr {$core_bottom - [dbu 100.0]}] [expr {$core_bottom + [dbu 1.5]}]]
set m5_straps {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M5" && [$box dy] > [$box dx]} {
        lappend m5_straps [list [expr {[$box xMin] - [dbu 0.3]}] [expr {[$box xMax] + [dbu 0.3]}]]
      }
    }
  }
}

proc move_off_windows {} {
  set moved 0
  foreach port {core_clk fabric_clk} {
    foreach inst [tree_cells [[$::block findBTerm $port] getNet]] {
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set pin [$iterm getBBox]
        foreach strap $::m5_straps {
          lassign $strap low high
          if {[$pin xMax] <= $low || [$pin xMin] >= $high} continue
          lassign [$inst getLocation] x y
          $inst setLocation [expr {$x + $high - [$pin xMin]}] $y
          incr moved
          break
        }
      }
      set box [$inst getBBox]
      foreach window $::windows {
        lassign $window low high
        if {[$box yMax] <= $low || [$box yMin] >= $high} continue
        set below [expr {$low - [$box dy]}]
        set y [expr {[$box yMin] - $below < $high - [$box yMin] ? $below : $high}]
        $inst setLocation [$box xMin] $y
        incr moved
        break
      }
    }
  }
  puts "clock: $moved tree cells moved off the M8 strap windows"
}
move_off_windows

# rib balance: the local trees differ in depth, so a rib whose sinks see the
# clock early gets delay buffers at its input, up to the latest rib as built
proc sink_arrivals {net} {
  set arrivals {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} continue
    if {[passes_clock $inst]} {
      lappend arrivals {*}[sink_arrivals [output_net [sta::db_to_sta_inst $inst]]]
    } else {
      lappend arrivals [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise]
    }
  }
  return $arrivals
}
set rib_delay_cell BUFx4f_ASAP7_75t_L
set rib_tolerance 10.0
for {set round 0} {$round < 4} {incr round} {
  estimate_parasitics -placement
  foreach net_name $rib_nets {
    set arrivals [sink_arrivals [$block findNet $net_name]]
    dict set rib_latency $net_name [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  }
  if {$round == 0} {
    set latest [tcl::mathfunc::max {*}[dict values $rib_latency]]
  }
  puts "clock: round $round, rib latency [lmap net_name $rib_nets {format %.1f [dict get $rib_latency $net_name]}]"
  set delayed 0
  foreach net_name $rib_nets {
    if {$latest - [dict get $rib_latency $net_name] <= $rib_tolerance} continue
    set rib_buffer [[[$block findNet $net_name] getFirstOutput] getInst]
    set input [get_pins -of_objects [sta::db_to_sta_inst $rib_buffer] -filter "direction == input"]
    lassign [$rib_buffer getLocation] x y
    insert_buffer -buffer_cell $rib_delay_cell -load_pins $input -location [list [um $x] [um $y]] \
      -buffer_name core_clock_rib_delay -net_name core_clock_rib_delay
    incr delayed
  }
  if {$delayed == 0} break
}

# Gate balance: a gated tree is as deep as its group is large, so the
# registers behind a gate are balanced to the mean of the rib registers with
# delay cells in front of the gate's clock pin. A gated tree that comes late
# is reported and left, since delaying the ribs would cost insertion
proc gate_sinks_mean {gate} {
  set arrivals [sink_arrivals [[$gate findITerm GCLK] getNet]]
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}
set gate_tolerance 15.0

# As routed, each delay cell in front of a gate gave its registers about
# 12 ps more than the placement estimate, against the ribs, and a gate without
# one about 4 ps more (route of vsu_x4, trial route-err-a). The balance counts
# that much for each delay cell already in place, and a small allowance
# besides; a flat 30 ps had left gates with eight delays 100 ps late
set gate_route_allowance 5.0
set gate_delay_excess 12.0
set gate_delays [dict create]
set gate_delay_cell BUFx4f_ASAP7_75t_L

# delay cells side by side were joined on M4 within their pins' windows, and
# not on the trunk layers, so each further one stands 3 um west
set gate_delay_step 3.0
estimate_parasitics -placement
set rib_arrivals {}
foreach net_name $rib_nets {
  lappend rib_arrivals {*}[sink_arrivals [$block findNet $net_name]]
}
set rib_mean [expr {[tcl::mathop::+ {*}$rib_arrivals] / [llength $rib_arrivals]}]
set fabric_arrivals [sink_arrivals [output_net $fabric_root]]
set fabric_mean [expr {[tcl::mathop::+ {*}$fabric_arrivals] / [llength $fabric_arrivals]}]
puts [format "clock: rib register mean %.1f ps, fabric register mean %.1f ps" $rib_mean $fabric_mean]
set gates {}
set fabric_gates {}
foreach iterm [concat $group_gate_clocks $fabric_gate_clocks] {
  lappend gates [$iterm getInst]
}
foreach iterm $fabric_gate_clocks {
  lappend fabric_gates [[$iterm getInst] getName]
}
for {set round 0} {$round < 12} {incr round} {
  estimate_parasitics -placement
  set delayed 0
  set late {}
  foreach gate $gates {
    set target [expr {[$gate getName] in $fabric_gates ? $fabric_mean : $rib_mean - $gate_route_allowance}]
    set delays [expr {[dict exists $gate_delays [$gate getName]] ? [dict get $gate_delays [$gate getName]] : 0}]
    set lag [expr {$target - [gate_sinks_mean $gate] - $gate_delay_excess * $delays}]
    if {$lag < -$gate_tolerance} {
      lappend late [format "%s %.1f" [$gate getName] $lag]
    }
    if {$lag <= $gate_tolerance} continue
    lassign [$gate getLocation] x y
    insert_buffer -buffer_cell $gate_delay_cell -load_pins [sta::db_to_sta_pin [$gate findITerm CLK]] \
      -location [list [expr {[um $x] - $gate_delay_step * ($round + 1)}] [um $y]] \
      -buffer_name core_clock_gate_delay -net_name core_clock_gate_delay
    dict incr gate_delays [$gate getName]
    incr delayed
  }
  puts "clock: gate balance round $round, $delayed gates delayed"
  if {$delayed == 0} break
}
foreach gate $gates {
  set target [expr {[$gate getName] in $fabric_gates ? $fabric_mean : $rib_mean}]
  puts [format "clock: gate %s registers %.1f ps, target %.1f ps" [$gate getName] [gate_sinks_mean $gate] $target]
}
if {[llength $late]} {
  puts "clock: gated trees later than their target: $late"
}

# The fabric tree is small and its gated copies come later than the rest of
# it, so the fabric root's other loads take delay cells until they meet the
# gated registers; the fabric port budgets count from the mean arrival
for {set round 0} {$round < 6} {incr round} {
  estimate_parasitics -placement
  set fabric_arrivals [sink_arrivals [output_net $fabric_root]]
  set fabric_mean [expr {[tcl::mathop::+ {*}$fabric_arrivals] / [llength $fabric_arrivals]}]
  set lag 0.0
  foreach iterm $fabric_gate_clocks {
    set lag [expr {max($lag, [gate_sinks_mean [$iterm getInst]] - $fabric_mean)}]
  }
  puts [format "clock: fabric round %d, ungated mean %.1f ps, gated %.1f ps later" $round $fabric_mean $lag]
  if {$lag <= $gate_tolerance} break
  set loads {}
  foreach iterm [[output_net $fabric_root] getITerms] {
    if {[$iterm isInputSignal] && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lappend loads [sta::db_to_sta_pin $iterm]
    }
  }
  lassign [[sta::sta_to_db_inst $fabric_root] getLocation] x y
  insert_buffer -buffer_cell $gate_delay_cell -load_pins $loads -location [list [expr {[um $x] + 3.0 * ($round + 1)}] [um $y]] \
    -buffer_name fabric_clock_delay -net_name fabric_clock_delay
}

# the gate and fabric delays leave the strap windows too
move_off_windows

# every net from a clock port through buffers is a clock net
proc mark_clock_nets {net} {
  $net setSigType CLOCK
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![passes_clock $inst]} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        mark_clock_nets [$output getNet]
      }
    }
  }
}
foreach port {core_clk fabric_clk} {
  mark_clock_nets [[$block findBTerm $port] getNet]
}
assign_clock_trunk_rule

# legal places for the new cells
pad_listed_masters
detailed_placement
check_placement
write_stage 4_1_tree

# the tree is built at the slow corner alone, and the fast corner joins for
# repair; port budgets follow the tree
set ::clock_tree_built 1
source $::env(FLOW_DIR)/vsu/scenes.tcl
estimate_parasitics -placement
puts "clock: core_clk at the slow corner"
report_clock_latency -clock core_clk -scenes slow
report_clock_skew -clock core_clk -scenes slow
report_scenes

# repair at the slow and fast corners
repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 10
pad_listed_masters
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_latency -clock core_clk -scenes slow
report_clock_skew -clock core_clk -scenes slow
report_scenes
# A tree cell with a pin under an M5 strap of the grid gets its via stack to
# M6 shorted to the strap, and legalizing can put one back there after
# move_off_windows. Such cells move to the nearest free sites clear of the
# straps, with placement blockages over the straps and every other cell held
proc clear_straps {} {
  set under {}
  foreach port {core_clk fabric_clk} {
    foreach inst [tree_cells [[$::block findBTerm $port] getNet]] {
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set pin [$iterm getBBox]
        foreach strap $::m5_straps {
          lassign $strap low high
          if {[$pin xMax] > $low && [$pin xMin] < $high} {
            dict set under [$inst getName] $inst
          }
        }
      }
    }
  }
  puts "clock: [dict size $under] tree cells with a pin under an M5 strap"
  if {[dict size $under] == 0} return
  set held {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $under [$inst getName]]} continue
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
  set core [$::block getCoreArea]
  set blockages {}
  foreach strap $::m5_straps {
    lassign $strap low high
    lappend blockages [odb::dbBlockage_create $::block $low [$core yMin] $high [$core yMax]]
  }
  detailed_placement
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}
clear_straps
check_placement

report_design_area
write_stage 4_cts
