# Top round 2 at 952.381 ps: the hold cells further up the late paths, then faster gates

puts [worst_paths 10]

# Round 1 left 14 ends under 0 ps at SS, from -18.4 ps: 13 offer_data registers of the bank
# sources 0, 1, 4 and 5, whose hold cells stand ahead of the last gate before the register
# rather than at its data pin, and one of u_translate0.offer_fields. Hold at FF was +9.2 ps.
#
# First the hold cells anywhere on the setup paths under 10 ps, where the worst hold at FF
# through each keeps 25 ps without it.
set removed [remove_hold_cells_on_late_paths 10 200 25]
foreach entry $removed {
  lassign $entry cell hold delay
  puts [format "eco: %s out: hold %.1f ps at FF through it, %.1f ps of it its own" $cell $hold $delay]
}
puts "eco: [llength $removed] hold cells taken out"

# Then the gates still on setup paths under 10 ps at SS: LVT to SLVT and RVT to LVT. Hold
# buffers are left as they are, since a faster one only takes back its hold margin.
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
