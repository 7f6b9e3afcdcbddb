# Scan flops and chains

set scan_twins {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
  DFFHQx4 SDFHx4
}

proc lib_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no cell $name in the libraries"
  }
  return $master
}

proc swap_scan_flops {scan_enable} {
  global scan_twins
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $scan_enable] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^([A-Za-z0-9]+)_ASAP7_75t_([A-Z]+)$} $master_name -> function vt]} {
      continue
    }
    if {![dict exists $scan_twins $function]} {
      # Reset synchronizer flops have no scan twin and stay off the chains
      if {[string match DFFASRH* $function] && [string match *sync* [$inst getName]]} {
        continue
      }
      if {[regexp {^(DFF|DHL|DLL)} $function]} {
        error "flop [$inst getName] ($master_name) has no scan twin"
      }
      continue
    }
    set name [$inst getName]
    set twin [odb::dbInst_create $block [lib_master [dict get $scan_twins $function]_ASAP7_75t_$vt] ${name}_scan]
    foreach pin {D CLK} {
      [$twin findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    [$twin findITerm SE] connect $enable_net
    if {[$inst getRegion] ne "NULL"} {
      [$inst getRegion] addInst $twin
    }

    # DFFHQx4 has Q where its twin has QN, so an inverter restores the output
    if {$function eq "DFFHQx4"} {
      set output_net [[$inst findITerm Q] getNet]
      set inverted [odb::dbNet_create $block ${name}_inverted]
      [$twin findITerm QN] connect $inverted
      set inverter [odb::dbInst_create $block [lib_master INVx3_ASAP7_75t_$vt] ${name}_output]
      [$inverter findITerm A] connect $inverted
      [$inverter findITerm Y] connect $output_net
    } else {
      [$twin findITerm QN] connect [[$inst findITerm QN] getNet]
    }
    odb::dbInst_destroy $inst
    $twin rename $name
    incr swapped
  }
  return $swapped
}

# The port that clocks an instance, through buffers, inverters and clock gates
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input ""
    foreach pin {CLK A} {
      set iterm [$driver findITerm $pin]
      if {$iterm ne "NULL"} {
        set input $iterm
        break
      }
    }
    if {$input eq ""} {
      return ""
    }
    set net [$input getNet]
  }
}

# The port behind a net, through any buffers that repair put in front of it
proc driving_port {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isOutputSignal] && [regexp {^(BUF|INV|HB)} [$master getName]]} {
        set next [[[$iterm getInst] findITerm A] getNet]
      }
    }
    set net $next
  }
  return ""
}

proc drive_port {port_name from_net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  set old_net [$bterm getNet]

  # The RTL ties scan outputs low: drop the tie once no port needs it
  $bterm disconnect
  if {[llength [$old_net getBTerms]] == 0} {
    foreach iterm [$old_net getITerms] {
      set inst [$iterm getInst]
      if {[string match TIE* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
      }
    }
    if {[llength [$old_net getITerms]] == 0} {
      odb::dbNet_destroy $old_net
    }
  }

  set port_net [odb::dbNet_create $block ${port_name}_chain]
  $bterm connect $port_net
  set buffer [odb::dbInst_create $block [lib_master BUFx2_ASAP7_75t_R] ${port_name}_buffer]
  [$buffer findITerm A] connect $from_net
  [$buffer findITerm Y] connect $port_net
}

# Flops are taken in a serpentine over bands of the core and cut into chains of equal
# length. A chain never ends on the first stage of a synchronizer (a flop fed straight
# from an asynchronous port), so that shift data never leaves through a crossing.
proc stitch_scan_chains {clock_port scan_in scan_out {asynchronous_ports {}} {band 10.0}} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [clock_root $inst] eq $clock_port} {
      set box [$inst getBBox]
      set row [expr {int([$box yMin] / ($band * $units))}]
      set x [$box xMin]
      if {$row % 2} {
        set x [expr {-$x}]
      }
      lappend flops [list $row $x $inst]
    }
  }
  set flops [lsort -integer -index 1 $flops]
  set flops [lsort -integer -index 0 $flops]

  set chain_count [llength $scan_in]
  set total [llength $flops]
  set lengths {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $total / $chain_count}]
    set last [expr {($chain + 1) * $total / $chain_count - 1}]
    set members {}
    foreach flop [lrange $flops $first $last] {
      lappend members [lindex $flop 2]
    }
    set last_input [[[lindex $members end] findITerm D] getNet]
    if {[lsearch -exact $asynchronous_ports [driving_port $last_input]] >= 0} {
      set members [linsert [lrange $members 0 end-1] end-1 [lindex $members end]]
    }

    set net [[$block findBTerm [lindex $scan_in $chain]] getNet]
    foreach inst $members {
      [$inst findITerm SI] connect $net
      set net [[$inst findITerm QN] getNet]
    }
    drive_port [lindex $scan_out $chain] $net
    lappend lengths [llength $members]
  }
  return $lengths
}


# The driver behind a net, through the buffers and inverter pairs that repair inserts:
# its kind (port, cell or none), the port's name or the cell, and the input pin that
# the walk entered last, which is NULL where the driver is right on the net
proc scan_source {net} {
  set entered "NULL"
  for {set step 0} {$step < 32} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName] $entered]
      }
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return [list none NULL $entered]
    }
    if {![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      return [list cell $driver $entered]
    }
    set entered [$driver findITerm A]
    set net [$entered getNet]
  }
  error "no driver found behind net [$net getName]"
}

proc is_scan_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

# The flop whose scan input is on a net, if any
proc scan_load {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
      return $inst
    }
  }
  return "NULL"
}

# Chains ordered by clock leaf
# Once the tree stands, the chains are stitched again so that each hop stays on one
# leaf net where it can. Two flops on one leaf see almost no skew, so the hop meets
# hold with the flop's own clock-to-output, while a hop onto a later leaf, often behind
# a clock gate, needs hold buffers. Leaves are taken in a serpentine over bands of the
# core by their centres, and each leaf's flops by nearest neighbour. Each chain keeps
# its first and last flop, which stitching by location put near its ports, so that the
# ports' paths stay short. The chains keep their count and equal lengths, and none ends
# on a synchronizer's first stage.
proc restitch_by_clock_leaf {clock_port scan_in scan_out {asynchronous_ports {}} {band 20.0}} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]

  # Chain heads and tails as they stand
  set heads [dict create]
  set members {}
  foreach inst [$block getInsts] {
    if {![is_scan_flop $inst] || [clock_root $inst] ne $clock_port} {
      continue
    }
    set input_net [[$inst findITerm SI] getNet]
    lassign [scan_source $input_net] kind source
    if {$kind eq "port" && [lsearch -exact $scan_in $source] >= 0} {
      dict set heads $source $input_net
    } elseif {$kind ne "cell" || ![is_scan_flop $source]} {
      error "scan flop [$inst getName] is on no chain of $clock_port"
    }
    lappend members $inst
  }
  set tails {}
  set ends {}
  foreach port_in $scan_in port_out $scan_out {
    if {![dict exists $heads $port_in]} {
      error "no chain starts at $port_in"
    }
    lassign [scan_source [[$block findBTerm $port_out] getNet]] kind last entered
    if {$kind ne "cell" || ![is_scan_flop $last] || $entered eq "NULL"} {
      error "no scan flop ahead of $port_out"
    }
    lappend tails $entered
    set first [scan_load [dict get $heads $port_in]]
    if {$first eq "NULL"} {
      error "no scan flop right behind $port_in"
    }
    lappend ends [list $first $last]
  }
  set kept [dict create]
  foreach pair $ends {
    foreach inst $pair {
      dict set kept [$inst getName] 1
    }
  }

  set leaves [dict create]
  foreach inst $members {
    if {[dict exists $kept [$inst getName]]} {
      continue
    }
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set leaf_order {}
  dict for {leaf insts} $leaves {
    set x 0.0
    set y 0.0
    foreach inst $insts {
      lassign [$inst getLocation] inst_x inst_y
      set x [expr {$x + $inst_x}]
      set y [expr {$y + $inst_y}]
    }
    set x [expr {$x / [llength $insts]}]
    set y [expr {$y / [llength $insts]}]
    set row [expr {int($y / ($band * $units))}]
    lappend leaf_order [list $row [expr {$row % 2 ? -$x : $x}] $leaf]
  }
  set leaf_order [lsort -real -index 1 $leaf_order]
  set leaf_order [lsort -integer -index 0 $leaf_order]

  set order {}
  set last_x 0
  set last_y 0
  foreach entry $leaf_order {
    set left [dict get $leaves [lindex $entry 2]]
    while {[llength $left] > 0} {
      set best 0
      set best_distance 1e30
      set index 0
      foreach inst $left {
        lassign [$inst getLocation] inst_x inst_y
        set distance [expr {abs($inst_x - $last_x) + abs($inst_y - $last_y)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best $index
        }
        incr index
      }
      set inst [lindex $left $best]
      set left [lreplace $left $best $best]
      lappend order $inst
      lassign [$inst getLocation] last_x last_y
    }
  }

  # Old hops off, with any repair buffers that served them alone
  set freed {}
  set head_nets [dict values $heads]
  foreach iterm [concat $tails [lmap inst $members {$inst findITerm SI}]] {
    if {[lsearch -exact $head_nets [$iterm getNet]] < 0} {
      lappend freed [$iterm getNet]
    }
    $iterm disconnect
  }
  while {[llength $freed] > 0} {
    set net [lindex $freed 0]
    set freed [lrange $freed 1 end]
    if {[llength [$net getBTerms]] > 0} {
      continue
    }
    set loads 0
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0 && $driver ne "NULL" && [regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      set input_net [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      lappend freed $input_net
    }
  }

  set chain_count [llength $scan_in]
  set total [llength $order]
  set lengths {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $total / $chain_count}]
    set last [expr {($chain + 1) * $total / $chain_count - 1}]
    lassign [lindex $ends $chain] first_flop last_flop
    set chain_members [concat [list $first_flop] [lrange $order $first $last] [list $last_flop]]
    set last_input [[[lindex $chain_members end] findITerm D] getNet]
    if {[lsearch -exact $asynchronous_ports [driving_port $last_input]] >= 0} {
      set chain_members [linsert [lrange $chain_members 0 end-1] end-1 [lindex $chain_members end]]
    }
    set net [dict get $heads [lindex $scan_in $chain]]
    foreach inst $chain_members {
      [$inst findITerm SI] connect $net
      set net [[$inst findITerm QN] getNet]
    }
    [lindex $tails $chain] connect $net
    lappend lengths [llength $chain_members]
  }
  return [list $lengths [dict size $leaves] [llength $members]]
}
