set block [ord::get_db_block]
set tech [ord::get_db_tech]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# pdngen trims each M8 strap to the outermost M9 straps of its net, so the M9
# pairs stand close and span the core, or the end macros lose their supply.
# M8 has as much resistance a square as M9 here, and most of the drop came
# from M8 carrying each macro's current sideways from M9 pairs 40 um apart,
# so the pairs stand about 20 um apart
set core_width [um [[$block getCoreArea] dx]]
set m9_width 1.6
set m9_spacing 1.0
set m9_offset 1.0
set m9_pairs [expr {round($core_width / 20.0)}]
set m9_pitch [expr {floor(($core_width - 2 * $m9_offset - 2 * $m9_width - $m9_spacing) / ($m9_pairs - 1) / 0.08) * 0.08}]

# M8 straps alternate every 10 um, and on the first layout one VSS strap fell
# over the write buffer regfiles against two of VDD. With both halves written
# in every cycle the VSS drop there was twice that of VDD, so the straps move
# until the first VSS strap lies 2.1 um above the regfiles' south edge, which
# gives each net two straps over them
set core_bottom [um [[$block getCoreArea] yMin]]
set regfile_bottom [um [[[lindex $write_buffer 0] getBBox] yMin]]
set m8_offset [expr {round(fmod($regfile_bottom + 2.1 - $core_bottom, 20.0) / 0.08) * 0.08}]

# rails, M5 collectors, M8 and M9 straps; the M9 straps are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.216 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -pitch 20.0 -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch -offset $m9_offset -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# M5 straps over each SRAM take its M4 supply pins
define_pdn_grid -name srams -voltage_domains CORE -macro -cells {fakeram.* fakeregfile.*} -halo 1.0
add_pdn_stripe -grid srams -layer M5 -width 0.216 -pitch 4.0 -offset 1.0
add_pdn_connect -grid srams -layers {M4 M5}

pdngen

# M5 joins M8 by single stacks whose M6 and M7 pads sit on free tracks, two
# tracks apart; a plain M5-M8 connect would cover reserved M6 and M7 tracks
set via56 [$tech findVia VIA56]
set via67 [$tech findVia VIA67]
set via78 [$tech findVia VIA78]
set m5_margin [expr {[[$via56 getBBox] getDY] / 2}]
set m8_margin [expr {[[$via78 getBBox] getDY] / 2}]
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
set m6_pitch [$m6 getPitch]
set m6_half [expr {[$m6 getWidth] / 2}]
set m7_half [expr {[$m7 getWidth] / 2}]

# the via pads alone stay under the minimum area of M6 and M7, so each stack
# gets a 0.08 um patch along the track on both layers, which also leaves the
# end-to-end spacing between stacks on one M7 track
set patch [dbu 0.04]
set stacks 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set m5_straps {}
  set m8_straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      switch [[$box getTechLayer] getName] {
        M5 { lappend m5_straps $box }
        M8 { lappend m8_straps $box }
      }
    }
  }
  set swire [odb::dbSWire_create $net ROUTED]
  foreach strap8 $m8_straps {
    set rows {}
    foreach y [free_tracks M6 [expr {[$strap8 yMin] + $m8_margin}] [expr {[$strap8 yMax] - $m8_margin}]] {
      if {[llength $rows] == 0 || $y - [lindex $rows end] >= 2 * $m6_pitch} {
        lappend rows $y
      }
    }
    foreach strap5 $m5_straps {
      if {[$strap5 xMax] < [$strap8 xMin] || [$strap5 xMin] > [$strap8 xMax]} continue
      set column [lindex [free_tracks M7 [expr {[$strap5 xMin] + $m5_margin}] [expr {[$strap5 xMax] - $m5_margin}]] 0]
      if {$column == ""} continue
      foreach y $rows {
        if {$y - $m5_margin < [$strap5 yMin] || $y + $m5_margin > [$strap5 yMax]} continue
        foreach via [list $via56 $via67 $via78] {
          odb::dbSBox_create $swire $via $column $y STRIPE
        }
        odb::dbSBox_create $swire $m6 [expr {$column - $patch}] [expr {$y - $m6_half}] [expr {$column + $patch}] [expr {$y + $m6_half}] STRIPE
        odb::dbSBox_create $swire $m7 [expr {$column - $m7_half}] [expr {$y - $patch}] [expr {$column + $m7_half}] [expr {$y + $patch}] STRIPE
        incr stacks
      }
    }
  }
}
puts "power: $stacks stacks from M5 to M8"
check_power_grid -net VDD
check_power_grid -net VSS

# grid shapes on reserved tracks
set on_reserved 0
foreach layer_name {M6 M7} {
  set layer [$tech findLayer $layer_name]
  set horizontal [expr {[$layer getDirection] == "HORIZONTAL"}]
  set half [expr {[$layer getWidth] / 2}]
  set reserved [lsort -integer [reserved_tracks $layer_name]]
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        set shapes {}
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via == "NULL"} {
            set via [$box getBlockVia]
          }
          set x [expr {([$box xMin] + [$box xMax]) / 2}]
          set y [expr {([$box yMin] + [$box yMax]) / 2}]
          foreach via_box [$via getBoxes] {
            if {[[$via_box getTechLayer] getName] != $layer_name} continue
            lappend shapes [list [expr {$x + [$via_box xMin]}] [expr {$y + [$via_box yMin]}] [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}]]
          }
        } elseif {[[$box getTechLayer] getName] == $layer_name} {
          lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        foreach shape $shapes {
          lassign $shape x1 y1 x2 y2
          set low [expr {$horizontal ? $y1 : $x1}]
          set high [expr {$horizontal ? $y2 : $x2}]
          set i [lsearch -sorted -integer -bisect $reserved [expr {$high + $half}]]
          if {$i >= 0 && [lindex $reserved $i] + $half > $low} {
            incr on_reserved
          }
        }
      }
    }
  }
}
puts "power: $on_reserved grid shapes on reserved tracks"
if {$on_reserved > 0} {
  error "power grid on reserved tracks"
}
