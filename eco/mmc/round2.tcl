# Top round 2: SLVT on the LVT gates of the setup paths still under 15 ps at SS, then hold

puts [worst_paths 10]

# SLVT is the next step for paths whose gates are LVT already, well within the
# specification's 25% of cells. On the base no path is left under 15 ps, so the round
# changes nothing; on the base of release 1.0 it took 32 gates of the request ports' paths.
set gates [gates_on_late_paths L 15 100]
puts "eco: SLVT for [llength $gates] gates: [lsort $gates]"
foreach name $gates {
  swap_vt $name SL
}

repair_timing -hold -hold_margin 2 -hold_missed_only -skip_cell_moves
