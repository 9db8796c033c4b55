source $::env(FLOW_DIR)/lib/flow.tcl
set design_input $::env(NETLIST)
source $::env(FLOW_DIR)/vsu/setup.tcl
source $::env(FLOW_DIR)/vsu/scan.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set site [[$db findMaster TAPCELL_ASAP7_75t_R] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

# area of the scan-mapped netlist
set padded {}
foreach name [listed_masters] {
  dict set padded $name 1
}
set cell_area 0.0
set macro_area 0.0
set macro_heights {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight]}]
    lappend macro_heights [$master getHeight]
    continue
  }
  if {[regexp {^DFFHQN(x[0-9]+)(_ASAP7_75t_.*)$} [$master getName] -> drive suffix]} {
    set master [$db findMaster SDFH$drive$suffix]
  }
  set width [$master getWidth]
  if {[dict exists $padded [$master getName]]} {
    set width [expr {$width + 2 * $site_width}]
  }
  set cell_area [expr {$cell_area + double($width) * [$master getHeight]}]
}

# The outline of vsu_x4 is frozen as that of vsu is. The method of the vsu
# freeze (46 percent on a 4:1 core, rows moved to the nearest count that puts
# the macro pins on M4 tracks) is run again and printed, and gave the frozen
# sites and rows on the four-lane scan-mapped netlist.
set margin_x [expr {20 * $site_width}]
set margin_y [expr {4 * $row_height}]
set m4_pitch [[$tech findLayer M4] getPitch]
set core_area [expr {($cell_area + $macro_area) / 0.46}]
set method_height [expr {sqrt($core_area / 4.0)}]
set method_sites [expr {round(4.0 * $method_height / $site_width)}]
set method_rows [expr {round($method_height / $row_height)}]
for {set step 0} {$step < 16} {incr step} {
  set candidate [expr {$method_rows + (($step % 2) ? -($step + 1) / 2 : $step / 2)}]
  set aligned 1
  foreach height [lsort -unique $macro_heights] {
    if {($margin_y + $candidate * $row_height - $height) % $m4_pitch != 0} {
      set aligned 0
    }
  }
  if {$aligned} break
}
puts "floorplan: the freeze method gives $method_sites sites by $candidate rows"
set sites 8842
set rows 444
puts [format "floorplan: cells %.0f um2 with scan and padding, macros %.0f um2, core %.2f x %.2f um, %.1f%% used" \
  [expr {$cell_area / [dbu 1] / [dbu 1]}] [expr {$macro_area / [dbu 1] / [dbu 1]}] \
  [um [expr {$sites * $site_width}]] [um [expr {$rows * $row_height}]] \
  [expr {100.0 * ($cell_area + $macro_area) / (double($sites) * $site_width * $rows * $row_height)}]]

# the macros hang from the north edge of the core, so their M4 pins must land on the M4 tracks
foreach height [lsort -unique $macro_heights] {
  if {($margin_y + $rows * $row_height - $height) % $m4_pitch != 0} {
    error "macro pins of height [um $height] um miss the M4 tracks with $rows rows"
  }
}
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
initialize_floorplan -site [$site getName] \
  -die_area [list 0 0 [um [expr {$core_width + 2 * $margin_x}]] [um [expr {$core_height + 2 * $margin_y}]]] \
  -core_area [list [um $margin_x] [um $margin_y] [um [expr {$margin_x + $core_width}]] [um [expr {$margin_y + $core_height}]]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $signal_layers

set core [$block getCoreArea]
set core_left [$core xMin]
set core_top [$core yMax]

# macros by unit and master
proc macros_of {unit master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] == $master && [string match *${unit}* [$inst getName]]} {
      dict set found [$inst getName] $inst
    }
  }
  return [lmap name [lsort -dictionary [dict keys $found]] {dict get $found $name}]
}
set stream0 [macros_of u_stream_buf0 fakeram_256x64]
set stream1 [macros_of u_stream_buf1 fakeram_256x64]
set write_buffer [macros_of u_wr_buf fakeregfile_128x64]
set mask_buffer [macros_of u_mask_buf fakeram7_256x32]
if {[llength $stream0] != 8 || [llength $stream1] != 8 || [llength $write_buffer] != 2 || [llength $mask_buffer] != 1} {
  error "macros found: [llength $stream0] + [llength $stream1] stream, [llength $write_buffer] write, [llength $mask_buffer] mask"
}

# pin channels take the signal pins of both macros on the vertical layers
# M3 and M5 at 80 percent of their tracks
proc signal_pins {master} {
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] == "SIGNAL"} {
      incr count
    }
  }
  return $count
}
set tracks_per_um [expr {[dbu 1] / double([[$tech findLayer M3] getPitch]) + [dbu 1] / double([[$tech findLayer M5] getPitch])}]
proc channel {pins} {
  return [dbu [expr {ceil(10.0 * $pins / ($::tracks_per_um * 0.8)) / 10.0}]]
}
set stream_channel [channel [expr {2 * [signal_pins [[lindex $stream0 0] getMaster]]}]]
set write_channel [channel [expr {2 * [signal_pins [[lindex $write_buffer 0] getMaster]]}]]
set descriptor_pins [llength [lsearch -all -regexp [lmap b [$block getBTerms] {$b getName}] {^(desc|cpl)_}]]
set descriptor_channel [channel [expr {max($descriptor_pins, [signal_pins [[lindex $mask_buffer 0] getMaster]])}]]
set halo [dbu 1.0]
set gaps [dict create stream $stream_channel write $write_channel descriptor $descriptor_channel back [expr {2 * $halo}]]

# west to east: logic zone, stream buffer 0, centre, stream buffer 1
set sequence {}
foreach {left right} $stream0 {
  lappend sequence [list $left MY] stream [list $right R0] back
}
lappend sequence [list [lindex $write_buffer 0] MY] write [list [lindex $write_buffer 1] R0] \
  descriptor [list [lindex $mask_buffer 0] R0] back
foreach {left right} $stream1 {
  lappend sequence [list $left MY] stream [list $right R0] back
}
set sequence [lrange $sequence 0 end-1]
set west_zone $core_width
foreach item $sequence {
  if {[llength $item] == 2} {
    set west_zone [expr {$west_zone - [[[lindex $item 0] getMaster] getWidth]}]
  } else {
    set west_zone [expr {$west_zone - [dict get $gaps $item]}]
  }
}

# a core wider than the macro row needs gives the surplus to the nine pin
# channels, leaving the west zone 20 um of rows beside the row gap below
set pin_channels [expr {[llength [lsearch -all $sequence stream]] + 1}]
set surplus [expr {($west_zone - max($stream_channel, $write_channel) / 2 - [dbu 20.0]) * 2 * $pin_channels / (2 * $pin_channels + 1)}]
if {$surplus > 0} {
  dict incr gaps stream [expr {$surplus / $pin_channels}]
  dict incr gaps write [expr {$surplus / $pin_channels}]
  set west_zone [expr {$west_zone - $pin_channels * ($surplus / $pin_channels)}]
}

# rows stop half the widest channel short of each macro, so the pin channels
# stay free for routing
set row_gap [expr {max([dict get $gaps stream], [dict get $gaps write], [dict get $gaps descriptor]) / 2}]
puts [format "floorplan: pin channels %.2f (stream), %.2f (write), %.2f (descriptor) um, west logic zone %.1f um" \
  [um [dict get $gaps stream]] [um [dict get $gaps write]] [um [dict get $gaps descriptor]] [um $west_zone]]
if {$west_zone - $row_gap < [dbu 15.0]} {
  error "west logic zone too narrow for tap rows"
}

set m5_pitch [[$tech findLayer M5] getPitch]
set x [expr {$core_left + $west_zone}]
foreach item $sequence {
  if {[llength $item] != 2} {
    incr x [dict get $gaps $item]
    continue
  }
  lassign $item inst orient
  set master [$inst getMaster]
  set x [expr {$x / $m5_pitch * $m5_pitch}]

  # on the unmirrored regfile an M5 track on the pin edge puts its via pad onto
  # the supply rails 48 nm inside, so the track is moved 16 nm into the pins
  if {[$master getName] == "fakeregfile_128x64" && $orient == "R0"} {
    set x [expr {$x - [dbu 0.016]}]
  }
  $inst setOrient $orient
  $inst setLocation $x [expr {$core_top - [$master getHeight]}]
  $inst setPlacementStatus FIRM
  incr x [$master getWidth]
}
set stream0_span [list [[lindex $stream0 0] getBBox] [[lindex $stream0 end] getBBox]]
set centre_span [list [[lindex $write_buffer 0] getBBox] [[lindex $mask_buffer 0] getBBox]]
set stream1_span [list [[lindex $stream1 0] getBBox] [[lindex $stream1 end] getBBox]]

# scan flops in place of plain ones
swap_scan_flops

# taps and end caps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x [um $row_gap] -halo_width_y [um $halo]

# keep-outs; tapcell takes macro halos in place of its own margin, so they come after it
foreach inst [concat $stream0 $write_buffer $mask_buffer $stream1] {
  odb::dbBox_create $inst $halo $halo $halo $halo
}

# tracks kept for routing across the block
source $::env(KIT_DIR)/reserved_tracks.tcl

write_stage 2_1_floorplan

source $::env(FLOW_DIR)/vsu_x4/power.tcl

write_stage 2_2_power

# pins spread over a stretch of one edge, on free tracks of the given layers,
# clear of supply wires on the same layer
proc spread_pins {names edge low high layers} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set die [$block getDieArea]
  set count [llength $names]
  if {$count == 0} return
  set horizontal_edge [expr {$edge == "south" || $edge == "north"}]
  foreach layer_name $layers {
    set layer [$tech findLayer $layer_name]
    set width [$layer getWidth]
    set spacing [$layer getSpacing]
    set blocked {}
    foreach net [$block getNets] {
      if {![$net isSpecial]} continue
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia] || [[$box getTechLayer] getName] != $layer_name} continue
          if {$horizontal_edge} {
            lappend blocked [list [expr {[$box xMin] - $spacing - $width}] [expr {[$box xMax] + $spacing + $width}]]
          } else {
            lappend blocked [list [expr {[$box yMin] - $spacing - $width}] [expr {[$box yMax] + $spacing + $width}]]
          }
        }
      }
    }
    set candidates {}
    foreach t [free_tracks $layer_name $low $high] {
      set clear 1
      foreach range $blocked {
        if {$t > [lindex $range 0] && $t < [lindex $range 1]} {
          set clear 0
          break
        }
      }
      if {$clear} {
        lappend candidates $t
      }
    }
    dict set free $layer_name $candidates
  }
  set used {}
  for {set i 0} {$i < $count} {incr i} {
    set layer_name [lindex $layers [expr {$i % [llength $layers]}]]
    set layer [$tech findLayer $layer_name]
    set target [expr {$low + ($i + 0.5) * ($high - $low) / $count}]
    set best ""
    foreach t [dict get $free $layer_name] {
      if {[dict exists $used $layer_name,$t]} continue
      if {$best == "" || abs($t - $target) < abs($best - $target)} {
        set best $t
      }
      if {$t > $target} break
    }
    if {$best == ""} {
      error "no track left for pin [lindex $names $i] on $layer_name"
    }
    dict set used $layer_name,$best 1
    set half [expr {[$layer getWidth] / 2}]
    set depth [dbu 0.2]
    set bterm [$block findBTerm [lindex $names $i]]
    set pin [odb::dbBPin_create $bterm]
    switch $edge {
      south { odb::dbBox_create $pin $layer [expr {$best - $half}] [$die yMin] [expr {$best + $half}] [expr {[$die yMin] + $depth}] }
      north { odb::dbBox_create $pin $layer [expr {$best - $half}] [expr {[$die yMax] - $depth}] [expr {$best + $half}] [$die yMax] }
      west { odb::dbBox_create $pin $layer [$die xMin] [expr {$best - $half}] [expr {[$die xMin] + $depth}] [expr {$best + $half}] }
      east { odb::dbBox_create $pin $layer [expr {[$die xMax] - $depth}] [expr {$best - $half}] [$die xMax] [expr {$best + $half}] }
    }
    $pin setPlacementStatus PLACED
  }
}

proc ports_matching {patterns} {
  set names [lsort -dictionary [lmap b [[ord::get_db_block] getBTerms] {$b getName}]]
  set found {}
  foreach pattern $patterns {
    foreach name $names {
      if {[string match $pattern $name] && [lsearch -exact $found $name] < 0} {
        lappend found $name
      }
    }
  }
  return $found
}

# AXI on the south edge under the unit that each manager serves
spread_pins [ports_matching {axi_rd0_ar* axi_rd0_r*}] south \
  [[lindex $stream0_span 0] xMin] [[lindex $stream0_span 1] xMax] {M3 M5}
spread_pins [ports_matching {axi_wr_aw* axi_wr_w* axi_wr_b*}] south \
  [[lindex $stream0_span 1] xMax] [[lindex $stream1_span 0] xMin] {M3 M5}
spread_pins [ports_matching {axi_rd1_ar* axi_rd1_r*}] south \
  [[lindex $stream1_span 0] xMin] [[lindex $stream1_span 1] xMax] {M3 M5}

# descriptor and completion over the centre, on M5 above the macros' obstructions
spread_pins [ports_matching {desc_* cpl_*}] north \
  [[lindex $centre_span 0] xMin] [[lindex $centre_span 1] xMax] {M5}

# AHB-Lite below the clocks, test above them, with core_clk near the middle of the west edge
set core_bottom [$core yMin]
set middle [expr {($core_bottom + $core_top) / 2}]
spread_pins [ports_matching {ahb_h*}] west $core_bottom [expr {$middle - [dbu 4.0]}] {M4 M6}
spread_pins {fabric_clk fabric_rst_n core_clk core_rst_n} west [expr {$middle - [dbu 2.0]}] [expr {$middle + [dbu 2.0]}] {M4}
spread_pins [ports_matching {scan_en test_mode scan_in* scan_out*}] west [expr {$middle + [dbu 4.0]}] $core_top {M4 M6}

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "ports without a pin: $unplaced"
}

write_stage 2_floorplan
