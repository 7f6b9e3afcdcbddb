# Placement of a patch's cells in the free sites of a routed database

proc is_fill {inst} {
  return [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]
}

# Rows and what stands in them: blocking cells as {x_low x_high}, fill as {x_low x_high inst}.
# The placer keeps every cell that is no member of a region out of its box, so the boxes
# are noted too.
proc index_rows {} {
  global row_list row_blocked row_fill row_pitch row_bottom region_boxes
  set block [ord::get_db_block]
  set region_boxes {}
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend region_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set row_list {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend row_list [list [$box yMin] [$box xMin] [$box xMax] [$box yMax] $row]
  }
  set row_list [lsort -integer -index 0 $row_list]
  set row_bottom [lindex $row_list 0 0]
  set row_pitch [expr {[lindex $row_list 0 3] - [lindex $row_list 0 0]}]
  set row_blocked [dict create]
  set row_fill [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
      continue
    }
    set box [$inst getBBox]
    set first [expr {max(0, ([$box yMin] - $row_bottom) / $row_pitch)}]
    set last [expr {min([llength $row_list] - 1, ([$box yMax] - 1 - $row_bottom) / $row_pitch)}]
    for {set index $first} {$index <= $last} {incr index} {
      if {[is_fill $inst]} {
        dict lappend row_fill $index [list [$box xMin] [$box xMax] $inst]
      } else {
        dict lappend row_blocked $index [list [$box xMin] [$box xMax]]
      }
    }
  }
}

# The nearest legal place for a cell of the given width to (x, y), inside its region's box
# if one is given and outside every region's box if not: {row_index x cost}
proc free_site {width x y {inside {}}} {
  global row_list row_blocked row_pitch region_boxes
  set best {}
  set best_cost 1e30
  set order {}
  set index 0
  foreach entry $row_list {
    lassign $entry row_y row_low row_high row_top
    lappend order [list [expr {abs(($row_y + $row_top) / 2.0 - $y)}] $index]
    incr index
  }
  foreach entry [lsort -real -index 0 $order] {
    lassign $entry row_cost index
    if {$row_cost > $best_cost} {
      break
    }
    lassign [lindex $row_list $index] row_y row_low row_high row_top row
    if {$inside ne ""} {
      lassign $inside box_low box_bottom box_high box_top
      if {$row_y < $box_bottom || $row_top > $box_top} {
        continue
      }
      set row_low [expr {max($row_low, $box_low)}]
      set row_high [expr {min($row_high, $box_high)}]
    }
    set site [[$row getSite] getWidth]
    set origin [lindex [$row getOrigin] 0]
    set blocked [expr {[dict exists $row_blocked $index] ? [dict get $row_blocked $index] : {}}]
    if {$inside eq ""} {
      foreach box $region_boxes {
        lassign $box box_low box_bottom box_high box_top
        if {$box_bottom < $row_top && $row_y < $box_top} {
          lappend blocked [list $box_low $box_high]
        }
      }
    }
    set blocked [lsort -integer -index 0 $blocked]
    lappend blocked [list $row_high $row_high]
    set gap_low $row_low
    foreach span $blocked {
      lassign $span low high
      if {$low - $gap_low >= $width} {
        set place [expr {min(max($x - $width / 2.0, $gap_low), $low - $width)}]
        set place [expr {$origin + int(ceil(($place - $origin) / double($site))) * $site}]
        if {$place + $width > $low} {
          set place [expr {$place - $site}]
        }
        if {$place >= $gap_low} {
          set cost [expr {abs($place + $width / 2.0 - $x) + $row_cost}]
          if {$cost < $best_cost} {
            set best_cost $cost
            set best [list $index $place $cost]
          }
        }
      }
      set gap_low [expr {max($gap_low, $high)}]
    }
  }
  if {$best eq ""} {
    error "place: no free site for a cell of width $width near ($x, $y)"
  }
  return $best
}

# Puts a cell at the nearest free site, takes out the fill under it and returns the names
# of that fill
proc place_at {inst x y {inside {}}} {
  global row_list row_blocked row_fill
  set width [[$inst getMaster] getWidth]
  lassign [free_site $width $x $y $inside] index place
  lassign [lindex $row_list $index] row_y row_low row_high row_top row
  $inst setOrient [$row getOrient]
  $inst setLocation $place $row_y
  $inst setPlacementStatus PLACED

  set removed {}
  set kept {}
  foreach entry [expr {[dict exists $row_fill $index] ? [dict get $row_fill $index] : {}}] {
    lassign $entry low high fill
    if {$low < $place + $width && $place < $high} {
      lappend removed "[$fill getName] [[$fill getMaster] getName]"
      odb::dbInst_destroy $fill
    } else {
      lappend kept $entry
    }
  }
  dict set row_fill $index $kept
  dict lappend row_blocked $index [list $place [expr {$place + $width}]]
  return $removed
}

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Repeaters on a net of the change whose loads lie farther than the given length from its
# driver, at most that length apart; the far loads move to the last one, which stands beside
# them. The first stands beside the driver, since a register's QN or a small gate can't drive
# the first length of wire in time. Returns the repeaters and their fill.
proc repeat_long_net {net length master_name} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set limit [expr {$length * $units}]
  set driver ""
  set far {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    return {}
  }
  lassign [centre_of [$driver getInst]] driver_x driver_y
  set far_x 0.0
  set far_y 0.0
  foreach iterm [$net getITerms] {
    lassign [centre_of [$iterm getInst]] x y
    if {$iterm ne $driver && abs($x - $driver_x) + abs($y - $driver_y) > $limit} {
      lappend far $iterm
      set far_x [expr {$far_x + $x}]
      set far_y [expr {$far_y + $y}]
    }
  }
  if {![llength $far]} {
    return {}
  }
  set far_x [expr {$far_x / [llength $far]}]
  set far_y [expr {$far_y / [llength $far]}]
  set distance [expr {abs($far_x - $driver_x) + abs($far_y - $driver_y)}]
  set count [expr {max(1, int(ceil($distance / $limit)))}]

  set master [[ord::get_db] findMaster $master_name]
  set added {}
  set input $net
  for {set step 1} {$step <= $count + 1} {incr step} {
    set name [$net getName]_repeater$step
    set repeater [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block [$net getName]_repeated$step]
    [$repeater findITerm A] connect $input
    [$repeater findITerm Y] connect $output
    set fraction [expr {double($step - 1) / $count}]
    set fill [place_at $repeater [expr {$driver_x + $fraction * ($far_x - $driver_x)}] [expr {$driver_y + $fraction * ($far_y - $driver_y)}]]
    lappend added [list $name $master_name $fill]
    set input $output
  }
  foreach iterm $far {
    join_net $iterm $input
  }
  return $added
}
