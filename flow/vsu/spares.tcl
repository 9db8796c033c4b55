# spare clusters: kinds, masters and counts of one cluster
proc spare_mix {} {
  set mix {}
  set listing [open $::env(FLOW_DIR)/vsu/spare_mix.txt]
  foreach line [split [read $listing] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lassign $line kind master count
    if {[[ord::get_db] findMaster $master] eq "NULL"} {
      error "spare mix: no master $master"
    }
    lappend mix $kind $master $count
  }
  close $listing
  return $mix
}

proc is_spare_flop {inst} {
  return [string match SDF* [[$inst getMaster] getName]]
}

# spare gates and their tie nets stay as they are through every repair; the
# flops are left free for the tree builder, and the DEF carries neither mark
proc keep_spares {} {
  set block [ord::get_db_block]
  set gates 0
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || [is_spare_flop $inst]} continue
    $inst setDoNotTouch 1
    incr gates
  }
  foreach net [$block getNets] {
    if {[string match spare_* [$net getName]]} {
      $net setDoNotTouch 1
    }
  }
  puts "spares: $gates spare gates kept"
}

# cluster centres over the row areas: three staggered lines under the SRAM
# row, clear of the trunk band at the core's middle, and two in the west zone
# up to the north edge. Every row site is then within 30 um (Manhattan) of a
# centre, the pocket between the write buffer and the mask buffer included.
proc spare_centres {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set left [um [$core xMin]]
  set right [um [$core xMax]]
  set bottom [um [$core yMin]]
  set columns 16
  set pitch [expr {($right - $left) / $columns}]
  set centres {}
  set line 0
  foreach height {11.0 35.0 67.0} {
    if {$line % 2} {
      set xs {}
      for {set k 0} {$k <= $columns} {incr k} {
        lappend xs [expr {$left + $k * $pitch}]
      }
      lset xs 0 [expr {$left + 3.0}]
      lset xs end [expr {$right - 3.0}]
    } else {
      set xs {}
      for {set k 0} {$k < $columns} {incr k} {
        lappend xs [expr {$left + ($k + 0.5) * $pitch}]
      }
    }
    set column 0
    foreach x $xs {
      lappend centres [format r%dc%02d $line $column] $x [expr {$bottom + $height}]
      incr column
    }
    incr line
  }
  foreach height {85.0 105.0} {
    lappend centres [format r%dc00 $line] [expr {$left + 10.0}] [expr {$bottom + $height}]
    incr line
  }
  return $centres
}

# the row that holds a point, or an error: a centre must lie in a row area
proc row_at {x y} {
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      return $row
    }
  }
  return ""
}

# one cluster: its cells in lines of about 4 um on four rows around the
# centre, every input on the cluster's tie-low net, no output connected
proc insert_spare_cluster {name x y mix} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set low_net [odb::dbNet_create $block spare_${name}_low]
  set vdd [$block findNet VDD]
  set vss [$block findNet VSS]
  set cells {}
  foreach {kind master_name count} $mix {
    for {set k 0} {$k < $count} {incr k} {
      lappend cells [list $kind $k [$db findMaster $master_name]]
    }
  }
  set line_width [dbu 4.0]
  set x0 [expr {[dbu $x] - $line_width / 2}]
  set y0 [expr {[dbu $y] - 2 * $row_height}]
  set cursor 0
  set line 0
  foreach cell $cells {
    lassign $cell kind k master
    set inst [odb::dbInst_create $block $master spare_${name}_${kind}_$k]
    if {$cursor > 0 && $cursor + [$master getWidth] > $line_width} {
      set cursor 0
      incr line
    }
    $inst setLocation [expr {$x0 + $cursor}] [expr {$y0 + $line * $row_height}]
    $inst setPlacementStatus PLACED
    incr cursor [$master getWidth]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      switch [$mterm getSigType] {
        POWER { $iterm connect $vdd }
        GROUND { $iterm connect $vss }
        default {
          if {$kind eq "tielo" && [$iterm isOutputSignal]} {
            $iterm connect $low_net
          } elseif {[$iterm isInputSignal]} {
            $iterm connect $low_net
          }
        }
      }
    }
  }
  return [llength $cells]
}

proc insert_spare_clusters {} {
  set mix [spare_mix]
  set clusters 0
  set cells 0
  foreach {name x y} [spare_centres] {
    if {[row_at [dbu $x] [dbu $y]] eq ""} {
      error "spare cluster $name at ($x, $y) lies in no row"
    }
    incr cells [insert_spare_cluster $name $x $y $mix]
    incr clusters
  }
  keep_spares
  puts "spares: $clusters clusters, $cells cells"
}
