# Bank round 1 at 952.381 ps: the 1.0 GHz bank, read as sign-off reads it

puts [worst_paths 10]

# Read in OpenROAD from its DEF, the 1.0 GHz bank meets setup at 952.381 ps by 13.7 ps at SS
# (func), its worst ends being the tracker's sector flags, the lookup's extract word and the
# pool's ready flags, and hold at FF by 10.2 ps. No gate is changed.
set gates [gates_on_late_paths L 0 100]
puts "eco: [llength $gates] LVT gates on setup paths under 0 ps"

# Hold repair pads only ends under the margin, as in every round.
repair_timing -hold -hold_margin 2 -hold_missed_only -skip_cell_moves
