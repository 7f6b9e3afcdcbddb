# Functional change on a released top's final database: the patch, its placement and routing

source flow/eco/setup.tcl
source flow/lib/scan.tcl
source flow/change/patch.tcl
source flow/change/place.tcl
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set patch_file $::env(CHANGE_PATCH)

# Start cells, fill apart
proc start_cells {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_fill $inst]} {
      dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  return $cells
}

# Every start cell must keep its master, place and orientation
proc refuse_start_changes {start step} {
  set block [ord::get_db_block]
  set faults {}
  dict for {name state} $start {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend faults "$name ([lindex $state 0]) removed"
    } elseif {[list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] ne $state} {
      lappend faults "$name moved or changed: [join $state] became [[$inst getMaster] getName] [join [$inst getLocation]] [$inst getOrient]"
    }
  }
  foreach fault $faults {
    puts "change: refused: $fault"
  }
  if {[llength $faults]} {
    error "change: $step moved or removed [llength $faults] start cells"
  }
}

# A chain hop may pass buffers and the hold cells that repair put in
proc chain_source {net} {
  for {set step 0} {$step < 32} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      return [list cell $driver]
    }
    set net [[$driver findITerm A] getNet]
  }
  error "change: no end found behind net [$net getName]"
}

# Lengths of the top's own chains on one clock, in the order of their ports
proc chain_lengths {clock_port} {
  set block [ord::get_db_block]
  set lengths {}
  for {set chain 0} {[$block findBTerm "scan_out\[$chain\]"] ne "NULL"} {incr chain} {
    lassign [chain_source [[$block findBTerm "scan_out\[$chain\]"] getNet]] kind flop
    set count 0
    set first $flop
    while {$kind eq "cell" && [is_scan_flop $flop]} {
      incr count
      set first $flop
      lassign [chain_source [[$flop findITerm SI] getNet]] kind flop
    }
    if {$kind eq "port" && $count > 0 && [clock_root $first] eq $clock_port} {
      lappend lengths $count
    }
  }
  return $lengths
}

set start [start_cells]
set lengths_before [chain_lengths clk]
puts "change: clk chains of [join $lengths_before {, }] flops at the start"

# Patch
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25
global_route -start_incremental
source $patch_file
refuse_start_changes $start "the patch list"
lassign [apply_patch] added reconnected
puts "change: [llength $added] cells added and [llength $reconnected] pins reconnected by [file tail $patch_file]"

# Placement next to the logic that each cell joins
# Flip-flops join the region of their scan neighbours, as the flow's scan swap does.
index_rows
set fill_removed {}
foreach entry $patch_cells {
  lassign $entry name master_name connections near
  set inst [patch_inst $name]
  set x 0.0
  set y 0.0
  set inside {}
  foreach neighbour $near {
    lassign [centre_of [patch_inst $neighbour]] near_x near_y
    set x [expr {$x + $near_x / [llength $near]}]
    set y [expr {$y + $near_y / [llength $near]}]
    set region [[patch_inst $neighbour] getRegion]
    if {[[$inst getMaster] isSequential] && $region ne "NULL" && $inside eq ""} {
      $region addInst $inst
      set box [lindex [$region getBoundaries] 0]
      set inside [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  lappend fill_removed {*}[place_at $inst $x $y $inside]
}

# Repeaters
# Change nets over 100 um get BUFx12f repeaters at most 100 um apart, the last beside the
# far loads. The committed bits reach the response ports through the port delay's reference,
# which flat timing takes at the banks' earlier registers, so BUFx4f every 150 um left them
# 22 ps short at 1.0 GHz there while the top alone read +40 ps.
set repeaters {}
foreach net_name [lsort [dict keys $patch_nets]] {
  foreach entry [repeat_long_net [dict get $patch_nets $net_name] 100 BUFx12f_ASAP7_75t_L] {
    lassign $entry name master_name fill
    lappend repeaters [list $name $master_name]
    lappend fill_removed {*}$fill
  }
}
set added [concat $added $repeaters]
puts "change: [llength $repeaters] repeaters on the change's long nets"

# Legalization with every other cell locked
set new_names [lmap entry $added {stored_name [lindex $entry 0]}]
set held {}
foreach inst [$block getInsts] {
  if {[$inst getName] ni $new_names && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
refuse_start_changes $start "legalization"
global_connect

# Routing of the changed nets
set routed [dict create]
foreach entry $added {
  foreach iterm [[patch_inst [lindex $entry 0]] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set routed [$net getName] $net
    }
  }
}
foreach entry $reconnected {
  foreach net_name [lrange $entry 1 2] {
    dict set routed $net_name [$block findNet $net_name]
  }
}
dict for {net_name net} $routed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route \
  -bottom_routing_layer M2 \
  -top_routing_layer $top_layer \
  -output_drc $build/reports/change.drc.rpt \
  -verbose 1
if {[file size $build/reports/change.drc.rpt] > 0} {
  error "change: the router left violations, listed in $build/reports/change.drc.rpt"
}
set antennas [check_antennas -report_file $build/reports/change.antenna.rpt]
puts "change: $antennas antenna violations"

# Fill of the gaps left around the new cells
set fill_before [dict create]
foreach inst [$block getInsts] {
  if {[is_fill $inst]} {
    dict set fill_before [$inst getName] 1
  }
}
filler_placement $fill_cells
global_connect
set fill_added {}
foreach inst [$block getInsts] {
  if {[is_fill $inst] && ![dict exists $fill_before [$inst getName]]} {
    lappend fill_added "[$inst getName] [[$inst getMaster] getName]"
  }
}
refuse_start_changes $start "routing and fill"

# Chains of equal length, as the flow cuts them
set lengths [chain_lengths clk]
set total [tcl::mathop::+ {*}$lengths]
set expected {}
for {set chain 0} {$chain < [llength $lengths]} {incr chain} {
  lappend expected [expr {($chain + 1) * $total / [llength $lengths] - $chain * $total / [llength $lengths]}]
}
puts "change: clk chains of [join $lengths {, }] flops"
if {$lengths ne $expected} {
  error "change: the clk chains hold [join $lengths {, }] flops, where the flow's cut gives [join $expected {, }]"
}

read_mode repair
check_stage change

# Database first, as in the rounds
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

# Change list
set list [open $build/changes.txt w]
puts $list "# [file tail $patch_file] on [file tail [file dirname $::env(ECO_START)]]: [llength $added] cells added,\
  [llength $reconnected] pins reconnected, [dict size $routed] nets routed again, [llength $fill_removed] fill cells taken out"
foreach entry $added {
  lassign $entry name master_name
  set inst [patch_inst $name]
  lassign [$inst getLocation] x y
  puts $list [format "added        %-48s %-22s at (%.3f, %.3f)" $name $master_name [expr {double($x) / $units}] [expr {double($y) / $units}]]
}
foreach entry $reconnected {
  lassign $entry pin old new
  puts $list [format "reconnected  %-48s %s -> %s" $pin $old $new]
}
foreach fill $fill_removed {
  puts $list "fill out     $fill"
}
foreach fill $fill_added {
  puts $list "fill in      $fill"
}
foreach net_name [lsort [dict keys $routed]] {
  puts $list "routed       $net_name"
}
close $list

foreach entry $added {
  puts "change: added [lindex $entry 0] ([lindex $entry 1])"
}
foreach entry $reconnected {
  puts "change: reconnected [lindex $entry 0] from [lindex $entry 1] to [lindex $entry 2]"
}
puts "change: routed again [join [lsort [dict keys $routed]] {, }]"
puts "change: [llength $added] cells added, [llength $reconnected] pins reconnected, [dict size $routed] nets routed again,\
  [llength $fill_removed] fill cells taken out and [llength $fill_added] put in"
