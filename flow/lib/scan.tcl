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
