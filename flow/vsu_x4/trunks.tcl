source $::env(FLOW_DIR)/vsu/trunks.tcl

# With four lane clock gates on it, the trunk net that feeds them ran through
# pin windows of rib nets routed in the same group and took M4 and M5 there.
# A net here joins a group only if none of its windows lies within the reach
# of another member's pins' bounding box, and no member's window within its
# own, so that no trunk can pass through an open window of another.
proc pin_box {net reach} {
  set windows [pin_windows $net $reach]
  set box [lindex $windows 0]
  foreach window $windows {
    lassign $window x1 y1 x2 y2
    set box [list [expr {min([lindex $box 0], $x1)}] [expr {min([lindex $box 1], $y1)}] \
      [expr {max([lindex $box 2], $x2)}] [expr {max([lindex $box 3], $y2)}]]
  }
  return $box
}

proc touches {box windows} {
  lassign $box bx1 by1 bx2 by2
  foreach window $windows {
    lassign $window x1 y1 x2 y2
    if {$x1 <= $bx2 && $bx1 <= $x2 && $y1 <= $by2 && $by1 <= $y2} {
      return 1
    }
  }
  return 0
}

proc window_groups {nets reach} {
  set groups {}
  foreach net $nets {
    set windows [pin_windows $net $reach]
    set box [pin_box $net $reach]
    set placed 0
    for {set group 0} {$group < [llength $groups]} {incr group} {
      set clash 0
      foreach member [lindex $groups $group] {
        lassign $member other other_windows other_box
        if {[touches $box $other_windows] || [touches $other_box $windows]} {
          set clash 1
          break
        }
      }
      if {!$clash} {
        lset groups $group [concat [lindex $groups $group] [list [list $net $windows $box]]]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend groups [list [list $net $windows $box]]
    }
  }
  return [lmap group $groups {lmap member $group {lindex $member 0}}]
}
