# Bank round 1: LVT on the two worst setup paths at SS, then hold at FF

puts [worst_paths 10]

# From the lookup's extract slot into the pool's ready bits
foreach name {_23351_ _23370_ _25182_ _25184_ _36041_ _36043_ _36044_ remap7007} {
  swap_vt $name L
}

# From the pool's ready bits into the input stage's lookup access
foreach name {rebuffer7034 rebuffer1346 rebuffer7112 _28317_ _28323_ _28324_ _28325_} {
  swap_vt $name L
}

# Faster gates shorten some short paths too, so hold is repaired with the scan enable free,
# which covers the shift paths as well. Only ends under the margin are padded.
repair_timing -hold -hold_margin 2 -hold_missed_only -skip_cell_moves
