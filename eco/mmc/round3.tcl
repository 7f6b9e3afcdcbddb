# Top round 3: hold margin at the output ports on clk, for flat timing through the banks

puts [worst_paths 10]

# Flat timing counts the port budgets from the mean arrival over every register of the
# block, the banks' included, which at FF lies some 15 ps after the top's own registers,
# and a port path there earns little of the 11 ps of pessimism removal that the top's own
# timing gives it: on the base, mem_req_data[24] read -0.3 ps flat and +25.4 ps alone.
# The outputs on clk are repaired here against an edge 30 ps later than the constraints
# give. The round's checks read the constraints as signed off.
set clk_outputs [get_ports {req0_ready req1_ready rsp0_valid rsp0_data rsp1_valid rsp1_data \
  mem_req_valid mem_req_data mem_fill_ready scan_out}]
set_output_delay {*}[at_mean_arrival clk] -min -30 $clk_outputs
puts [format "eco: hold at FF with outputs 30 ps later: %.1f ps" [worst_slack -min -corner FF]]
repair_timing -hold -hold_margin 2 -hold_missed_only -skip_cell_moves
