# One timing ECO round on a routed level: its named changes, incremental routing and extraction

source flow/eco/setup.tcl
source flow/eco/changes.tcl
set round $::env(ECO_ROUND)
set round_name round$round

# Timing of the start
# The start's own parasitics are read, since extraction here would drop the router's patches
# from the database that the round writes.
read_spef $::env(ECO_START_SPEF)
read_mode repair
puts [format "eco: %s starts at %s ps at setup WNS %.1f ps (SS), hold WNS %.1f ps (FF)" $round_name $eco_period \
  [worst_slack -max -corner SS] [worst_slack -min -corner FF]]

# Worst paths, which the round's script reads first
proc worst_paths {count} {
  global build round_name
  with_output_to_variable text {
    report_checks -path_delay max -corner SS -group_path_count $count -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
    report_checks -path_delay min -corner FF -group_path_count $count -endpoint_path_count 1 -digits 1
  }
  set file [open $build/reports/$round_name.paths.txt w]
  puts $file $text
  close $file
  return $text
}

# Edits
freeze_clock_tree_and_registers
set block [ord::get_db_block]
remove_fillers
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25
global_route -start_incremental
set round_snapshot [placement_snapshot]

# Each revision keeps its rounds in a folder of its own, eco/mmc_bank and eco/mmc for 1.0 GHz
if {[info exists ::env(ECO_SCRIPT)]} {
  source $::env(ECO_SCRIPT)
} elseif {[info exists ::env(ECO_ROUNDS)]} {
  source $::env(ECO_ROUNDS)/$round_name.tcl
} else {
  source eco/$design/$round_name.tcl
}

# Placement of the new and changed cells
# Every other cell is locked while the placer legalizes, so only these move.
set changes [changes_since $round_snapshot]
set changed_names [dict create]
foreach change $changes {
  dict set changed_names [lindex $change 1] 1
}
set held {}
foreach inst [$block getInsts] {
  if {![dict exists $changed_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
set changes [changes_since $round_snapshot]

# Routing of the touched nets
set nets [touched_nets $changes]
foreach net $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route \
  -bottom_routing_layer M2 \
  -top_routing_layer $top_layer \
  -output_drc $build/reports/$round_name.drc.rpt \
  -verbose 1
if {[file size $build/reports/$round_name.drc.rpt] > 0} {
  error "$round_name: the router left violations, listed in $build/reports/$round_name.drc.rpt"
}
set antennas [check_antennas -report_file $build/reports/$round_name.antenna.rpt]
puts "eco: $antennas antenna violations"

# Fill as in the base
filler_placement $fill_cells
global_connect

read_mode repair
check_stage $round_name

# Database first, since extraction drops the router's patches
write_db $build/$round_name.odb
write_def $build/$round_name.def
write_verilog $build/$round_name.v

# With ECO_EXTRACTION=outside the round's parasitics and timing come from OpenROAD after the
# round (flow/eco/extract.tcl and reading.tcl), as for the 1,050 MHz rounds.
set extraction_outside [expr {[info exists ::env(ECO_EXTRACTION)] && $::env(ECO_EXTRACTION) eq "outside"}]
if {!$extraction_outside} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/$round_name.spef
  read_spef $build/$round_name.spef
  read_mode repair
  puts [format "eco: %s ends at %s ps at setup WNS %.1f ps (SS), hold WNS %.1f ps (FF)" $round_name $eco_period \
    [worst_slack -max -corner SS] [worst_slack -min -corner FF]]
}

# Change list
set list [open $build/$round_name.changes.txt w]
puts $list "# $design $round_name: [llength $changes] instances changed, [llength $nets] nets routed again"
foreach change [lsort -index 1 $changes] {
  lassign $change kind inst_name master detail
  puts $list [string trimright [format "%-8s %-44s %s %s" $kind $inst_name $master $detail]]
}
close $list
puts "eco: $round_name changed [llength $changes] instances and routed [llength $nets] nets again"

# Figures as the base's stages give them, last since they read the constraints at 960 MHz too
if {!$extraction_outside} {
  report_stage $round_name
}
