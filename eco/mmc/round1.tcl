# Top round 1: LVT on the two thinnest setup paths at SS, then hold at FF

puts [worst_paths 10]

# Request port 1 into the request stage's head flag
foreach name {rebuffer105 _46841_ _46842_ _46843_} {
  swap_vt $name L
}

# AXI4-Lite reset synchronizer into the slots' held data, through the write strobe's buffers
foreach name {_37182_ _37183_ rebuffer11273 rebuffer11274 _37401_} {
  swap_vt $name L
}

# Shared buffers also speed short paths, so hold is repaired with the scan enable free.
# Only ends under the margin are padded.
repair_timing -hold -hold_margin 2 -hold_missed_only -skip_cell_moves
