# Top round 3: the core reset's path into mem_req_valid, short at SS in flat timing

puts [worst_paths 10]

# Flat timing through the banks reads this output 5.9 ps short at SS and 1000 ps, where the
# top's own timing has it above the round's slack: flat timing counts the port budgets from
# the whole block's mean arrival, which at SS lies earlier than the top's own, and the path
# carries the hold buffers that the base's route stage added for the same reason at FF.
# The reset synchronizer's wire to the valid's gate is five LVT gates, which go to SLVT.
set gates {rebuffer25621 rebuffer7976 rebuffer25619 _29335_ rebuffer11358}
puts "eco: SLVT for [llength $gates] gates on the path into mem_req_valid: $gates"
foreach name $gates {
  swap_vt $name SL
}

# Hold at the outputs is kept to the base's margin of 30 ps
set clk_outputs [get_ports {req0_ready req1_ready rsp0_valid rsp0_data rsp1_valid rsp1_data \
  mem_req_valid mem_req_data mem_fill_ready scan_out}]
set_output_delay {*}[at_mean_arrival clk] -min -30 $clk_outputs
repair_timing -hold -hold_margin 2 -hold_missed_only -skip_cell_moves
