# Top clock trees, bank trunk, timing repair at both corners and detailed placement

source flow/mmc/setup.tcl
read_db $build/placed.odb
set corners {SS FF}
source flow/lib/corners.tcl
source flow/mmc/wires.tcl
foreach corner_name $corners {
  read_liberty -corner $corner_name $bank_views/mmc_bank_$corner_name.lib
}
source flow/lib/corner_figures.tcl
read_sdc_checked $sdc
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk] getNet]

# Bank clock pins off the tree
# The tree builder would treat each bank as one more sink. The banks get a trunk of
# their own, built once the register trees stand.
set bank_pins {}
for {set bank_index 0} {$bank_index < 8} {incr bank_index} {
  set pin [[$block findInst u_bank$bank_index] findITerm clk]
  $pin disconnect
  lappend bank_pins $pin
}

# Register trees
# Both clocks are built in one call from their south pins, and LVT buffers drive them,
# as the flops are mostly LVT and RVT. The skew bound keeps the port registers near the
# mean arrival, which the port budgets count from.
clock_tree_synthesis \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -root_buf BUFx12f_ASAP7_75t_L \
  -max_slew 55 \
  -max_skew 30

# Bank trunk
# A balanced H along the spine: a root where the clock enters the spine from the middle
# channel, a centre buffer, one buffer for each half, one for each column, and one tap
# beside each bank's clock pin. Each level drives two equal branches.
proc clock_buffer {name master x y input_net} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output_net [odb::dbNet_create $block ${name}_net]
  $output_net setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $output_net
  $buffer setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
  $buffer setPlacementStatus PLACED
  return $output_net
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
}

set columns {}
foreach pin [lrange $bank_pins 0 3] {
  lappend columns [lindex [pin_centre $pin] 0]
}
set spine_low [lindex [pin_centre [lindex $bank_pins 0]] 1]
set spine_high [lindex [pin_centre [lindex $bank_pins 4]] 1]
set spine_middle [expr {($spine_low + $spine_high) / 2.0}]
set entry_x [expr {([lindex $columns 1] + [lindex $columns 2]) / 2.0}]

set trunk_master BUFx12f_ASAP7_75t_L
set root_net [clock_buffer trunk_root $trunk_master $entry_x [expr {$spine_low + 1.0}] $clock_net]
set centre_net [clock_buffer trunk_centre BUFx16f_ASAP7_75t_L $entry_x $spine_middle $root_net]
foreach half {west east} first {0 2} {
  set half_x [expr {([lindex $columns $first] + [lindex $columns [expr {$first + 1}]]) / 2.0}]
  set half_net [clock_buffer trunk_$half $trunk_master $half_x $spine_middle $centre_net]
  foreach column [list $first [expr {$first + 1}]] {
    set column_x [lindex $columns $column]
    set column_net [clock_buffer trunk_column$column $trunk_master $column_x $spine_middle $half_net]
    foreach bank_index [list $column [expr {$column + 4}]] {
      lassign [pin_centre [lindex $bank_pins $bank_index]] pin_x pin_y
      set tap_y [expr {$bank_index < 4 ? $pin_y + 1.0 : $pin_y - 1.0}]
      set tap_net [clock_buffer trunk_tap$bank_index $trunk_master $pin_x $tap_y $column_net]
      [lindex $bank_pins $bank_index] connect $tap_net
    }
  }
}
detailed_placement
global_connect

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1

# Bank latency from its views
# Each view gives the latency from the bank's clock pin to its registers, early and
# late, as a table over the pin's slew. The midpoint at the tap's slew is taken, as
# the port budgets take the midpoint of the top's registers.
proc view_latency {view slew} {
  set text [read [set file [open $view]]]
  close $file
  set latencies {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set pattern [string map [list KIND $kind] {timing_type : KIND;\s*cell_rise\(([^)]*)\)\s*\{\s*values\("([^"]*)"\)}]
    regexp $pattern $text -> template values
    set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\)\s*\{[^\}]*index_1\("([^"]*)"\)}]
    regexp $pattern $text -> index
    set slews [split $index ,]
    set values [split $values ,]
    set value [lindex $values end]
    for {set i 1} {$i < [llength $slews]} {incr i} {
      if {$slew <= [lindex $slews $i]} {
        set low [lindex $slews [expr {$i - 1}]]
        set share [expr {($slew - $low) / ([lindex $slews $i] - $low)}]
        set value [expr {[lindex $values [expr {$i - 1}]] * (1 - $share) + [lindex $values $i] * $share}]
        break
      }
    }
    lappend latencies $value
  }
  return [expr {([lindex $latencies 0] + [lindex $latencies 1]) / 2.0}]
}

proc pin_arrival {pin corner_name} {
  with_output_to_variable text {
    report_arrival -scene $corner_name -digits 3 $pin
  }
  regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late
  return [expr {($early + $late) / 2.0}]
}

proc pin_slew {pin corner_name} {
  with_output_to_variable text {
    report_slews -corner $corner_name -digits 3 $pin
  }
  regexp {\^ [0-9.]+:([0-9.]+)} $text -> slew
  return $slew
}

# Register latency against the banks'
# The top's registers and the banks' inner registers are held to one mean arrival at
# the slow corner. A chain of small buffers goes in front of the side that comes early,
# a stage at a time, since each buffer changes the load of the one before it.
proc clock_balance {corner_name} {
  global bank_views
  set bank_arrivals {}
  for {set bank_index 0} {$bank_index < 8} {incr bank_index} {
    set pin [get_pins u_bank$bank_index/clk]
    set latency [view_latency $bank_views/mmc_bank_$corner_name.lib [pin_slew $pin $corner_name]]
    lappend bank_arrivals [expr {[pin_arrival $pin $corner_name] + $latency}]
  }
  set banks [expr {[tcl::mathop::+ {*}$bank_arrivals] / 8.0}]
  set registers [mean_clock_arrival clk $corner_name]
  return [list $registers $banks]
}

# A delay stage takes the given loads of a net behind one more buffer
proc delay_stage {name loads} {
  set net [[lindex $loads 0] getNet]
  lassign [pin_centre [lindex $loads 0]] x y
  set delayed [clock_buffer $name BUFx2_ASAP7_75t_L $x $y $net]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $delayed
  }
  detailed_placement
  estimate_parasitics -placement
}

set trunk_head [list [[$block findInst trunk_root] findITerm A]]
set register_head {}
foreach iterm [$clock_net getITerms] {
  if {$iterm ne [lindex $trunk_head 0]} {
    lappend register_head $iterm
  }
}
set stages 0
set last_gap 0.0
while {1} {
  lassign [clock_balance SS] registers banks
  set gap [expr {$banks - $registers}]
  puts [format "clock: SS mean arrival of the top's registers %.1f ps, of the banks' registers %.1f ps" $registers $banks]
  if {abs($gap) < 12.0 || $gap * $last_gap < 0 || $stages >= 16} {
    break
  }
  set name clock_delay$stages
  if {$gap > 0} {
    delay_stage $name $register_head
    set register_head [list [[$block findInst $name] findITerm A]]
  } else {
    delay_stage $name $trunk_head
    set trunk_head [list [[$block findInst $name] findITerm A]]
  }
  set last_gap $gap
  incr stages
}
puts "clock: $stages delay stages"
lassign [clock_balance FF] registers banks
puts [format "clock: FF mean arrival of the top's registers %.1f ps, of the banks' registers %.1f ps" $registers $banks]

# AXI4-Lite clock against the core clock
# Both trees start at neighbouring pins, and the crossing between them is timed as one
# clock, so the AXI tree is delayed to the core registers' mean arrival.
set axi_net [[$block findBTerm axi_clk] getNet]
set axi_stages 0
while {1} {
  set core [mean_clock_arrival clk SS]
  set axi [mean_clock_arrival axi_clk SS]
  puts [format "clock: SS mean arrival of the core registers %.1f ps, of the AXI registers %.1f ps" $core $axi]
  if {$core - $axi < 12.0 || $axi_stages >= 16} {
    break
  }
  delay_stage axi_clock_delay$axi_stages [$axi_net getITerms]
  incr axi_stages
}
puts "clock: $axi_stages AXI delay stages"
global_connect

# Chains again, by clock leaf
source flow/lib/pins.tcl
source flow/lib/scan.tcl
lassign [restitch_by_clock_leaf clk {scan_in[16] scan_in[17] scan_in[18]} {scan_out[16] scan_out[17] scan_out[18]} {rst_n axi_rst_n}] \
  core_lengths core_leaves
lassign [restitch_by_clock_leaf axi_clk {scan_in[19]} {scan_out[19]} {rst_n axi_rst_n}] axi_lengths axi_leaves
puts "scan: clk chains of [join $core_lengths {, }] flops over $core_leaves clock leaves, axi_clk chain of $axi_lengths flops over $axi_leaves"
report_corners tree

# Port budgets from the mean arrival
read_sdc_checked $sdc
set_propagated_clock [all_clocks]

# Setup repair at the flow's 1000 ps
set_dont_use {BUFx2_* BUFx3_* BUFx4_*}
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0

# Hold repair at both corners
# The 10 ps to spare cover the few ps by which flat timing reads hold at the bank
# boundary worse than the bank's views do.
unset_dont_use {BUFx2_* BUFx3_* BUFx4_*}
repair_hold cts 10
detailed_placement
global_connect

estimate_parasitics -placement
report_corners cts
check_stage cts
report_stage cts
write_db $build/cts.odb
write_def $build/cts.def
