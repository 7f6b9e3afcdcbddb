# Bank round 1: LVT on the setup paths under 45 ps at SS, then hold at FF

puts [worst_paths 10]

# On the base these were the output stage's acc_out_data registers into their ports and the
# lookup's extract slot into the pool's ready bits, between 34 and 45 ps (40 gates).
set gates [gates_on_late_paths R 45 100]
puts "eco: LVT for [llength $gates] gates: [lsort $gates]"
foreach name $gates {
  swap_vt $name L
}

# Faster gates shorten some short paths too, so hold is repaired with the scan enable free,
# which covers the shift paths as well. Only ends under the margin are padded.
repair_timing -hold -hold_margin 2 -hold_missed_only -skip_cell_moves
