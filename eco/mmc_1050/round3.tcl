# Top round 3 at 952.381 ps: the outputs on clk as flat timing reads them

# After round 2, flat timing through the banks read mem_fill_ready at -1.6 ps and
# mem_req_valid at -0.5 ps at SS, both on the late core reset path from the core reset
# synchronizer, while OpenROAD's reading of the top alone kept them over 60 ps. Flat timing
# takes the reference of an output's setup at the early latency of a bank register near the
# block's mean arrival, with no pessimism removal, some 70 ps harsher than the top's own
# reading (the base's route stage holds its hold repair to the same reading). Here the
# outputs on clk are required 70 ps earlier while the gates are chosen, and the gates on
# the paths still under 10 ps at SS are made faster: LVT to SLVT and RVT to LVT. The
# constraints are read again after the round's routing.
set period [get_property [get_clocks clk] period]
set_output_delay {*}[at_mean_arrival clk] -max [expr {0.4 * $period + 70}] \
  [get_ports {req0_ready req1_ready rsp0_valid rsp0_data rsp1_valid rsp1_data}]
set_output_delay {*}[at_mean_arrival clk] -max [expr {0.5 * $period + 70}] \
  [get_ports {mem_req_valid mem_req_data mem_fill_ready}]

puts [worst_paths 10]

set fastest [gates_on_late_paths L 10 200]
puts "eco: SLVT for [llength $fastest] gates: [lsort $fastest]"
foreach name $fastest {
  swap_vt $name SL
}
set faster [gates_on_late_paths R 10 200]
puts "eco: LVT for [llength $faster] gates: [lsort $faster]"
foreach name $faster {
  swap_vt $name L
}

# Shared buffers also speed short paths, so hold is repaired with the scan enable free.
# Only ends under the margin are padded.
repair_timing -hold -hold_margin 2 -hold_missed_only -skip_cell_moves
