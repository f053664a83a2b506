# trk_top legalization with the partitions and the column channel closed to cells

# Repair puts buffers on a long wire's straight line, which may cross a partition. The detailed
# placer's reach is in microns, and 300 um (79 rows) is less than half a partition's height, so it
# gave up on such buffers (DPL-0036). A cell first goes to the nearer edge of the hard blockage that
# it sits in.
set legal_reach {2500 300}

proc hard_blockage_boxes {} {
  set boxes {}
  foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
      continue
    }
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

proc box_holding {boxes x y} {
  foreach box $boxes {
    lassign $box left bottom right top
    if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
      return $box
    }
  }
  return ""
}

proc lift_blocked_cells {} {
  set boxes [hard_blockage_boxes]
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} {
      continue
    }
    set cell [$inst getBBox]
    set center_x [expr {([$cell xMin] + [$cell xMax]) / 2}]
    set y [$cell yMin]
    set height [expr {[$cell yMax] - [$cell yMin]}]
    for {set step 0} {$step < 4} {incr step} {
      set box [box_holding $boxes $center_x [expr {$y + $height / 2}]]
      if {$box eq ""} {
        break
      }
      lassign $box left bottom right top
      set y [expr {$y - $bottom < $top - $y ? $bottom - $height : $top}]
    }
    if {$y != [$cell yMin]} {
      $inst setLocation [$cell xMin] $y
      incr moved
    }
  }
  return $moved
}

proc legalize_top {} {
  utl::info FLW 51 "[lift_blocked_cells] cells lifted out of hard blockages before legalization"
  detailed_placement -max_displacement $::legal_reach
}
