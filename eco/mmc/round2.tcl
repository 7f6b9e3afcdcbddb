# Top round 2: SLVT on the LVT gates of the setup paths still under 15 ps at SS, then hold

puts [worst_paths 10]

# Round 1 leaves some paths whose gates are LVT already, such as the request ports' paths
# through their hold buffers into the head flags. SLVT is the next step, well within the
# specification's 25% of cells.
set gates [gates_on_late_paths L 15 100]
puts "eco: SLVT for [llength $gates] gates: [lsort $gates]"
foreach name $gates {
  swap_vt $name SL
}

repair_timing -hold -hold_margin 2 -hold_missed_only -skip_cell_moves
