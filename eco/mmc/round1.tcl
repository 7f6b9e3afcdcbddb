# Top round 1: LVT on the setup paths under 40 ps at SS, then hold at FF

puts [worst_paths 10]

# The round's own timing reads the top's paths about 12 ps kinder than sign-off does (33.2
# against 21.4 ps on the worst crossbar grant path, from the destination ports' room flags
# into the sources' offer data), so the limit stands 40 ps, which takes the paths that
# sign-off reads under about 28 ps. At 20 ps the round met no path on this base, and a
# revision whose top is the base's layout unchanged leaves its frozen check nothing to compare.
# On the base of release 1.3, which starts at -2.2 ps in the round's reading, it takes 35
# gates.
set gates [gates_on_late_paths R 40 100]
puts "eco: LVT for [llength $gates] gates: [lsort $gates]"
foreach name $gates {
  swap_vt $name L
}

# Shared buffers also speed short paths, so hold is repaired with the scan enable free.
# Only ends under the margin are padded.
repair_timing -hold -hold_margin 2 -hold_missed_only -skip_cell_moves
