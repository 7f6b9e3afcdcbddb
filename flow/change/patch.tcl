# Functional patches on a routed database: the list's commands, the edits and their checks

set patch_cells {}
set patch_reconnections {}

# Commands of a patch list, which only record what they name
proc cell {name master connections near} {
  global patch_cells
  lappend patch_cells [list $name $master $connections $near]
}

proc reconnect {pin net} {
  global patch_reconnections
  lappend patch_reconnections [list $pin $net]
}

proc patch_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "patch: no instance $name"
  }
  return $inst
}

proc patch_iterm {pin} {
  set cut [string last / $pin]
  set inst [patch_inst [string range $pin 0 [expr {$cut - 1}]]]
  set iterm [$inst findITerm [string range $pin [expr {$cut + 1}] end]]
  if {$cut < 0 || $iterm eq "NULL"} {
    error "patch: no pin $pin"
  }
  return $iterm
}

# The released net behind @INSTANCE/PIN or @PORT
proc released_net {reference} {
  set name [string range $reference 1 end]
  if {[string first / $name] >= 0} {
    set net [[patch_iterm $name] getNet]
  } else {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
      error "patch: no port $name"
    }
    set net [$bterm getNet]
  }
  if {$net eq "NULL"} {
    error "patch: nothing is connected at $name"
  }
  return $net
}

# Names are stored as the netlist writes them, with escaped brackets
proc stored_name {name} {
  return [string map {[ \\[ ] \\]} [string map {\\ {}} $name]]
}

# Edits go through held instances and nets with the hold lifted for that edit alone
proc join_net {iterm net} {
  set inst [$iterm getInst]
  set inst_held [$inst isDoNotTouch]
  set net_held [$net isDoNotTouch]
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  if {[$iterm getNet] ne "NULL"} {
    set old [$iterm getNet]
    set old_held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_held
  }
  $iterm connect $net
  $inst setDoNotTouch $inst_held
  $net setDoNotTouch $net_held
}

# Applies the recorded list: every released net that it names is looked up first, so that
# a reconnection never changes what another line of the list reads. Returns the cells and
# the reconnections as {name master} and {pin old_net new_net}.
proc apply_patch {} {
  global patch_cells patch_reconnections patch_released patch_nets
  set block [ord::get_db_block]
  set db [ord::get_db]

  set patch_released [dict create]
  set patch_nets [dict create]
  foreach entry $patch_cells {
    foreach {pin net} [lindex $entry 2] {
      if {[string index $net 0] eq "@"} {
        dict set patch_released $net [released_net $net]
      }
    }
  }
  foreach entry $patch_reconnections {
    lassign $entry pin net
    patch_iterm $pin
    if {[string index $net 0] eq "@"} {
      dict set patch_released $net [released_net $net]
    }
  }

  set added {}
  foreach entry $patch_cells {
    lassign $entry name master_name connections
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "patch: no cell $master_name"
    }
    if {[$block findInst $name] ne "NULL"} {
      error "patch: $name is already in the released netlist"
    }
    set inst [odb::dbInst_create $block $master [stored_name $name]]
    set connected {}
    foreach {pin net} $connections {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        error "patch: $master_name has no pin $pin"
      }
      join_net $iterm [patch_net $net]
      lappend connected $pin
    }
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getName] ni $connected} {
        error "patch: $name/[$mterm getName] is left open"
      }
    }
    lappend added [list $name $master_name]
  }

  set moved {}
  foreach entry $patch_reconnections {
    lassign $entry pin net
    set iterm [patch_iterm $pin]
    set old [[$iterm getNet] getName]
    join_net $iterm [patch_net $net]
    lappend moved [list $pin $old [[$iterm getNet] getName]]
  }
  return [list $added $moved]
}

# A net of the list: a released one by its reference, or one of the change, made once
proc patch_net {name} {
  global patch_released patch_nets
  if {[string index $name 0] eq "@"} {
    return [dict get $patch_released $name]
  }
  if {![dict exists $patch_nets $name]} {
    set block [ord::get_db_block]
    if {[$block findNet $name] ne "NULL"} {
      error "patch: net $name is already in the released netlist"
    }
    dict set patch_nets $name [odb::dbNet_create $block $name]
  }
  return [dict get $patch_nets $name]
}
