# Bank clock tree, timing repair at both corners and detailed placement

source flow/mmc_bank/setup.tcl
read_db $build/placed.odb
set corners {SS FF}
source flow/lib/corners.tcl
source flow/lib/corner_figures.tcl
read_sdc_checked $sdc
aim_port_paths
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Scan-out buffers
# Their names carry the port's brackets, which the SPEF name map escapes, so that the
# timer reads their pins back unannotated. They get plain names.
foreach inst [$block getInsts] {
  if {[regexp {^scan_out\[([0-9]+)\]_buffer$} [$inst getName] -> chain]} {
    [[$inst findITerm Y] getNet] rename scan_out_chain_$chain
    $inst rename scan_out_buffer_$chain
  }
}

# Port buffers
# Every switching port needs a buffer or an inverter between it and the logic. Inputs
# reach their registers directly and some outputs leave a register's QN, so those get
# one, while a port that meets only buffers and inverters keeps what it has. An output
# that the bank also reads inside gets its buffer on the port's side alone.
set port_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set index 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getName] eq "clk" || [$bterm getSigType] in {POWER GROUND} || $net eq "NULL"} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {!$bare} {
    continue
  }
  # The port's net keeps its name, since a netlist makes a net of the port's name the port
  set buffer [odb::dbInst_create $block $port_buffer port_buffer_$index]
  set port_net_name [$net getName]
  $net rename port_net_$index
  set port_net [odb::dbNet_create $block $port_net_name]
  $bterm disconnect
  $bterm connect $port_net
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $net
  } else {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
  }
  set box [$bterm getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  incr index
}
puts "cts: $index ports buffered"
detailed_placement
global_connect

# Repair would fold some of them into the logic behind
set_dont_touch [get_cells port_buffer_*]

# SRAM clock pins off the tree
# The tree builder would give the SRAMs a macro tree of their own, clocked well before
# the registers, so their pins wait until the register tree stands.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[string match fakeram_* [[$inst getMaster] getName]]} {
    set pin [$inst findITerm clk]
    lappend sram_clocks [list $pin [$pin getNet]]
    $pin disconnect
  }
}

# Register tree
# LVT buffers drive the tree, as the flops are mostly LVT and RVT. The skew bound keeps
# the port registers near the mean arrival, which the port budgets count from.
clock_tree_synthesis \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -root_buf BUFx12f_ASAP7_75t_L \
  -max_slew 55 \
  -max_skew 30

# SRAM clock pins onto the register tree
# Each SRAM gets a buffer of its own, like the nearest leaf buffer of the ungated tree
# and driven from that buffer's input, so that it is clocked with the registers. The
# walk from the port goes through buffers only, so no leaf behind a clock gate is taken.
set leaf_buffers {}
set nets [list [[$block findBTerm clk] getNet]]
while {[llength $nets] > 0} {
  set next_nets {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      lappend next_nets $output
      foreach load [$output getITerms] {
        if {[string match SDFH* [[[$load getInst] getMaster] getName]]} {
          lappend leaf_buffers $inst
          break
        }
      }
    }
  }
  set nets $next_nets
}
puts "clock: [llength $leaf_buffers] ungated leaf buffers"

set index 0
foreach entry $sram_clocks {
  lassign $entry pin old_net
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  set best 1e30
  foreach inst $leaf_buffers {
    lassign [$inst getLocation] inst_x inst_y
    set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $inst
    }
  }
  set buffer [odb::dbInst_create $block [$nearest getMaster] sram_clock_buffer_$index]
  set net [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
    odb::dbNet_destroy $old_net
  }
  puts [format "clock: %s from %s, %.1f um away" [[$pin getInst] getName] [$nearest getName] [expr {$best / double($units)}]]
  incr index
}
detailed_placement
global_connect

# Chains again, by clock leaf
source flow/lib/pins.tcl
source flow/lib/scan.tcl
lassign [restitch_by_clock_leaf clk [port_bits scan_in*] [port_bits scan_out*] rst_n] lengths leaf_count
puts "scan: chains of [join $lengths {, }] flops over $leaf_count clock leaves"
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  error "scan chains are not of equal length"
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Port budgets from the mean arrival
# With the tree in place, a port path also carries the derates between the mean
# register and its own (about 35 ps at SS), and an input path whose earliest arrival
# outside is small still needs hold buffers. The aims grow by that much.
set ::clock_tree_built 1
read_sdc_checked $sdc
aim_port_paths 120 120
set_propagated_clock [all_clocks]

# Setup repair at the flow's 1000 ps
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0

# Hold repair at both corners
# It runs against the port budgets alone, since an input's hold buffers would break its
# aim and be taken back. The 10 ps to spare cover hold inside a bank, which reads a few
# ps worse in flat timing at the top.
read_sdc_checked $sdc
set_propagated_clock [all_clocks]
repair_hold cts 10
detailed_placement
global_connect

estimate_parasitics -placement
report_corners cts
check_stage cts
report_stage cts
write_db $build/cts.odb
write_def $build/cts.def
