# Top detailed route

source flow/mmc/setup.tcl
read_db $build/global.odb
set corners {SS FF}
source flow/lib/corners.tcl
foreach corner_name $corners {
  read_liberty -corner $corner_name $bank_views/mmc_bank_$corner_name.lib
}

proc pin_arrival {pin corner_name clock_name} {
  with_output_to_variable text {
    report_arrival -scene $corner_name -digits 3 $pin
  }
  regexp "\\($clock_name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late
  return [expr {($early + $late) / 2.0}]
}

estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc_checked $sdc
set_propagated_clock [all_clocks]

# Detailed route on the global route's guides
read_guides $build/global.guide
detailed_route \
  -bottom_routing_layer M2 \
  -top_routing_layer M7 \
  -output_drc $build/reports/route.drc.rpt \
  -verbose 1

# Clock balance and hold on the extracted wires
# The tree stage balanced the AXI tree against the core registers on placement
# estimates, which read the long core tree some 40 ps slow at SS, so the short AXI
# tree ends up late. Delay stages nearest the pin are taken out while the AXI mean
# arrival stays more than half a stage behind. Hold is then repaired on the extracted
# wires, where bank outputs into the holding registers read some 12 ps worse than on
# the global routes, and the changed nets are routed again.
proc extracted_timing {name} {
  global build platform sdc
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/$name.spef
  read_spef $build/$name.spef
  read_sdc_checked $sdc
  set_propagated_clock [all_clocks]
}

extracted_timing route
set block [ord::get_db_block]
set axi_net [[$block findBTerm axi_clk] getNet]
set gap [expr {[mean_clock_arrival axi_clk SS] - [mean_clock_arrival clk SS]}]
puts [format "route: AXI registers %.1f ps behind the core registers at SS" $gap]
puts [format "route: hold WNS %.1f ps at SS, %.1f ps at FF" [worst_slack -min -corner SS] [worst_slack -min -corner FF]]

global_route -start_incremental
set removed 0
while {1} {
  set stage [[lindex [$axi_net getITerms] 0] getInst]
  if {![string match axi_clock_delay* [$stage getName]]} {
    break
  }
  set stage_delay [expr {[pin_arrival [get_pins [$stage getName]/Y] SS axi_clk] - [pin_arrival [get_pins [$stage getName]/A] SS axi_clk]}]
  if {$gap < $stage_delay / 2.0} {
    break
  }
  set output_net [[$stage findITerm Y] getNet]
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] ne $stage} {
      $iterm disconnect
      $iterm connect $axi_net
    }
  }
  odb::dbInst_destroy $stage
  odb::dbNet_destroy $output_net
  set gap [expr {$gap - $stage_delay}]
  incr removed
}
puts "route: $removed AXI delay stages taken out"

# Outputs on clk are held 30 ps later than the top's own timing asks. Flat timing through
# the banks counts the port budgets from the mean arrival over every register of the
# block, which at FF lies some 15 ps after the top's own registers, and a port path shares
# too little of the clock tree with that reference to earn the 11 ps of pessimism removal
# that the top's own timing gives it (mem_req_data[24] read -0.3 ps flat and +25.4 ps
# alone). The constraints are read again once hold is repaired.
set_output_delay {*}[at_mean_arrival clk] -min -30 \
  [get_ports {req0_ready req1_ready rsp0_valid rsp0_data rsp1_valid rsp1_data mem_req_valid mem_req_data mem_fill_ready scan_out}]

# While hold is repaired, outputs on clk are also required as early as flat timing requires
# them. Flat timing takes the reference of an output's setup at the early latency of a bank
# register near the block's mean arrival, with no pessimism removal, where the top's own
# timing takes one of its own registers and removes the pessimism of the shared tree:
# mem_req_valid read +29.2 ps alone and -41.0 ps flat at 1000 ps (release 1.3's first base),
# after this repair had put two delay cells on the part of its path that the late reset
# path shares. The repair keeps 7 ps of setup slack in this reading, so it pads such an
# output only where setup can pay for it. The scan outputs take 20 ps: scan_out[19] is
# launched on axi_clk, whose registers share less of the tree with the top's own reference,
# and flat timing read it 14 ps harsher than the top alone.
set period [get_property [get_clocks clk] period]
set_output_delay {*}[at_mean_arrival clk] -max [expr {0.4 * $period + 70}] \
  [get_ports {req0_ready req1_ready rsp0_valid rsp0_data rsp1_valid rsp1_data}]
set_output_delay {*}[at_mean_arrival clk] -max [expr {0.5 * $period + 70}] \
  [get_ports {mem_req_valid mem_req_data mem_fill_ready}]
set_output_delay {*}[at_mean_arrival clk] -max [expr {0.5 * $period + 20}] [get_ports scan_out]
repair_hold route 8
read_sdc_checked $sdc
set_propagated_clock [all_clocks]
detailed_placement
global_route -end_incremental
global_connect

detailed_route \
  -bottom_routing_layer M2 \
  -top_routing_layer M7 \
  -output_drc $build/reports/route.drc.rpt \
  -verbose 1
extracted_timing route
puts [format "route: AXI registers %.1f ps behind the core registers at SS" \
  [expr {[mean_clock_arrival axi_clk SS] - [mean_clock_arrival clk SS]}]]
puts [format "route: hold WNS %.1f ps at SS, %.1f ps at FF, setup WNS %.1f ps" \
  [worst_slack -min -corner SS] [worst_slack -min -corner FF] [worst_slack -max]]

set antennas [check_antennas -report_file $build/reports/route.antenna.rpt]
puts "route: $antennas antenna violations"

check_stage route
report_stage route -area_only
write_db $build/routed.odb
write_def $build/routed.def
