# Top round 1: LVT on the setup paths under 20 ps at SS, then hold at FF

puts [worst_paths 10]

# On the base no setup path lies under 20 ps at SS, so the round changes nothing; on the
# base of release 1.0 these were the request port 1 path into the request stage's head flag
# and the AXI4-Lite reset synchronizer's paths into the slots' held data (11 gates).
set gates [gates_on_late_paths R 20 100]
puts "eco: LVT for [llength $gates] gates: [lsort $gates]"
foreach name $gates {
  swap_vt $name L
}

# Shared buffers also speed short paths, so hold is repaired with the scan enable free.
# Only ends under the margin are padded.
repair_timing -hold -hold_margin 2 -hold_missed_only -skip_cell_moves
