# Named changes of an ECO round, and the list of what they changed

proc vt_of {master_name} {
  regexp {_ASAP7_75t_([A-Z]+)$} $master_name -> flavour
  return $flavour
}

proc without_vt {master_name} {
  regsub {_ASAP7_75t_[A-Z]+$} $master_name {} base
  return $base
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

# The clock tree, the registers (scan chains included) and the macros are frozen, so
# repair and the named changes below may not touch them.
proc freeze_clock_tree_and_registers {} {
  set block [ord::get_db_block]
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set_dont_touch [get_nets [$net getName]]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set_dont_touch [get_cells [$inst getName]]
      incr count
    }
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK" || [$master isSequential]} {
      set_dont_touch [get_cells [$inst getName]]
      incr count
    }
  }
  puts "eco: $count clock-tree pins, registers and macros held"
}

# Snapshot of every cell but fill and taps: master, place and orientation
proc physical_only {master} {
  set type [$master getType]
  return [expr {$type eq "CORE_WELLTAP" || $type eq "CORE_SPACER" || [string match DECAP* [$master getName]] || [string match FILLER* [$master getName]]}]
}

proc placement_snapshot {} {
  set snapshot [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[physical_only $master]} {
      continue
    }
    lassign [$inst getLocation] x y
    dict set snapshot [$inst getName] [list [$master getName] $x $y [$inst getOrient]]
  }
  return $snapshot
}

# Gates of one flavour (R, L) on the setup paths at SS under a slack, from the worst ends
# on. Frozen cells (dont-touch) and the hold buffers that repair put in (hold*) are left
# out, since a faster hold buffer only takes back its hold margin.
proc gates_on_late_paths {flavour slack_limit end_count} {
  set block [ord::get_db_block]
  set names [dict create]
  foreach path_end [find_timing_paths -path_delay max -corner SS -group_path_count $end_count -endpoint_path_count 1 -slack_max $slack_limit] {
    foreach point [get_property $path_end points] {
      set pin_name [get_full_name [get_property $point pin]]
      set cut [string last / $pin_name]
      if {$cut < 0} {
        continue
      }
      set inst [$block findInst [string range $pin_name 0 [expr {$cut - 1}]]]
      if {$inst eq "NULL" || [$inst isDoNotTouch] || [vt_of [[$inst getMaster] getName]] ne $flavour || [string match hold* [$inst getName]]} {
        continue
      }
      dict set names [$inst getName] 1
    }
  }
  return [dict keys $names]
}

# Hold cells (hold*) in the chain right ahead of an end's data pin, on the setup paths at SS
# under a slack, where the end's hold at FF keeps a margin without them: {end {cells} hold_ps
# cells_ps}. Those cells delay every path into the pin, the late ones too, and only that pin.
proc hold_cells_on_late_paths {slack_limit end_count hold_margin} {
  set found {}
  foreach path_end [find_timing_paths -path_delay max -corner SS -group_path_count $end_count -endpoint_path_count 1 -slack_max $slack_limit] {
    set end_pin [get_property $path_end endpoint]
    set end_name [get_full_name $end_pin]
    set points [get_property $path_end points]
    set chain {}
    for {set at [expr {[llength $points] - 2}]} {$at >= 1} {incr at -2} {
      if {![regexp {^(hold\d+)/Y$} [get_full_name [get_property [lindex $points $at] pin]] -> cell]} {
        break
      }
      if {[llength [get_pins -of_objects [get_nets -of_objects [get_pins $cell/Y]] -filter "direction == input"]] != 1} {
        break
      }
      lappend chain $cell
    }
    if {![llength $chain]} {
      continue
    }
    set hold_end [lindex [find_timing_paths -path_delay min -corner FF -to $end_pin -group_path_count 1] 0]
    if {$hold_end eq ""} {
      continue
    }
    set hold [get_property $hold_end slack]
    set arrivals [dict create]
    foreach point [get_property $hold_end points] {
      dict set arrivals [get_full_name [get_property $point pin]] [get_property $point arrival]
    }
    set delay 0.0
    foreach cell $chain {
      if {![dict exists $arrivals $cell/Y] || ![dict exists $arrivals $cell/A]} {
        error "hold_cells_on_late_paths: the hold path into $end_name does not pass $cell"
      }
      set delay [expr {$delay + [dict get $arrivals $cell/Y] - [dict get $arrivals $cell/A]}]
    }
    if {$hold - $delay >= $hold_margin} {
      lappend found [list $end_name $chain $hold $delay]
    }
  }
  return $found
}

# Hold cells (hold*) anywhere on the setup paths at SS under a slack, each taken out where the
# worst hold at FF through it, less its own delay there, keeps a margin. Each cell is judged on
# the timing left by those taken out before it, so two cells ahead of one end don't spend its
# margin twice. Returns {cell hold_ps cell_ps} of the cells taken out.
proc remove_hold_cells_on_late_paths {slack_limit end_count hold_margin} {
  set block [ord::get_db_block]
  set candidates {}
  foreach path_end [find_timing_paths -path_delay max -corner SS -group_path_count $end_count -endpoint_path_count 1 -slack_max $slack_limit] {
    foreach point [get_property $path_end points] {
      if {[regexp {^(hold\d+)/Y$} [get_full_name [get_property $point pin]] -> cell] && $cell ni $candidates} {
        lappend candidates $cell
      }
    }
  }
  set removed {}
  foreach cell $candidates {
    if {[$block findInst $cell] eq "NULL"} {
      continue
    }
    set hold_end [lindex [find_timing_paths -path_delay min -corner FF -through [get_pins $cell/Y] -group_path_count 1] 0]
    if {$hold_end eq ""} {
      continue
    }
    set arrivals [dict create]
    foreach point [get_property $hold_end points] {
      dict set arrivals [get_full_name [get_property $point pin]] [get_property $point arrival]
    }
    if {![dict exists $arrivals $cell/Y] || ![dict exists $arrivals $cell/A]} {
      continue
    }
    set hold [get_property $hold_end slack]
    set delay [expr {[dict get $arrivals $cell/Y] - [dict get $arrivals $cell/A]}]
    if {$hold - $delay >= $hold_margin} {
      remove_hold_cell $cell
      lappend removed [list $cell $hold $delay]
    }
  }
  return $removed
}

# Named changes
proc resize {name master_name} {
  set inst [find_inst $name]
  if {![replace_cell $name $master_name]} {
    error "$name can't become $master_name"
  }
}

proc swap_vt {name flavour} {
  set inst [find_inst $name]
  set master_name "[without_vt [[$inst getMaster] getName]]_ASAP7_75t_$flavour"
  resize $name $master_name
}

proc add_buffer {name master_name args} {
  insert_buffer -buffer_cell $master_name -buffer_name $name -net_name ${name}_net {*}$args
}

# The net that survives a removed buffer keeps the old wires to its place, so it is noted
# for routing again.
set eco_joined_nets {}

proc remove_buffer {name} {
  global eco_joined_nets
  set inst [find_inst $name]
  set net_names {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      lappend net_names [[$iterm getNet] getName]
    }
  }
  remove_buffers [get_cells $name]
  if {[[ord::get_db_block] findInst $name] ne "NULL"} {
    error "$name can't be removed"
  }
  lappend eco_joined_nets {*}$net_names
}

# A hold cell (a delay cell or buffer that hold repair put in), which the timer's buffer
# removal refuses ahead of a held register, taken out by hand: its loads join its input net,
# and that net is noted for routing again.
proc remove_hold_cell {name} {
  global eco_joined_nets
  set inst [find_inst $name]
  set master [[$inst getMaster] getName]
  if {![string match hold* $name] || !([string match HB* $master] || [string match BUF* $master])} {
    error "$name ($master) is not a hold cell"
  }
  set input [$inst findITerm A]
  set output [$inst findITerm Y]
  set in_net [$input getNet]
  set out_net [$output getNet]
  if {$in_net eq "NULL" || $out_net eq "NULL" || [llength [$out_net getBTerms]]} {
    error "$name is not between two nets of cells"
  }
  set loads {}
  foreach iterm [$out_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend loads $iterm
    }
  }
  # A held register's data pin moves to the input net with its hold lifted for that edit
  # alone; the register itself is not changed.
  foreach iterm $loads {
    set load [$iterm getInst]
    set held [$load isDoNotTouch]
    $load setDoNotTouch 0
    $iterm disconnect
    $iterm connect $in_net
    $load setDoNotTouch $held
  }
  $input disconnect
  $output disconnect
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
  if {[[ord::get_db_block] findInst $name] ne "NULL"} {
    error "$name can't be removed"
  }
  lappend eco_joined_nets [$in_net getName]
}

proc move {name dx dy} {
  set inst [find_inst $name]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + round($dx * $units)}] [expr {$y + round($dy * $units)}]
}

# What changed against a snapshot: one line a cell, each counted once
proc changes_since {before} {
  set after [placement_snapshot]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set lines {}
  dict for {name state} $after {
    lassign $state master x y orient
    set place [format "(%.3f, %.3f)" [expr {double($x) / $units}] [expr {double($y) / $units}]]
    if {![dict exists $before $name]} {
      lappend lines [list added $name $master "at $place"]
      continue
    }
    lassign [dict get $before $name] old_master old_x old_y old_orient
    if {$old_master ne $master} {
      set kind [expr {[without_vt $old_master] eq [without_vt $master] ? "swapped" : "resized"}]
      lappend lines [list $kind $name "$old_master -> $master" ""]
    } elseif {$old_x != $x || $old_y != $y || $old_orient ne $orient} {
      set old_place [format "(%.3f, %.3f)" [expr {double($old_x) / $units}] [expr {double($old_y) / $units}]]
      lappend lines [list moved $name $master "$old_place -> $place"]
    }
  }
  dict for {name state} $before {
    if {![dict exists $after $name]} {
      lappend lines [list removed $name [lindex $state 0] ""]
    }
  }
  return $lines
}

# Nets whose pins changed: those of every added, resized, swapped or moved cell, and those
# that a removed buffer joined
proc touched_nets {changes} {
  global eco_joined_nets
  set block [ord::get_db_block]
  set nets [dict create]
  foreach net_name $eco_joined_nets {
    set net [$block findNet $net_name]
    if {$net ne "NULL"} {
      dict set nets $net_name $net
    }
  }
  foreach change $changes {
    lassign $change kind name
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ne "POWER" && [$net getSigType] ne "GROUND"} {
        dict set nets [$net getName] $net
      }
    }
  }
  return [dict values $nets]
}
