# Top round 1 at 952.381 ps: hold cells off the crossbar's late paths

puts [worst_paths 10]

# Read in OpenROAD, the 1.0 GHz top misses 952.381 ps at SS from -28.7 ps, on the sources'
# offer_data registers behind the crossbar grant loop (destination room flags and source offer
# state, through arbitration, into the offer data multiplexers). On most of these paths one or
# two HB1xp67 hold cells stand right ahead of the data pin, about 30 to 37 ps each at SS,
# placed there by hold repair for the bank's acc_out_data and the hold queue's own entries,
# while those ends keep 55 to 77 ps of hold at FF. Where an end keeps at least 25 ps of hold at FF without them, in both
# modes (the session leaves the scan enable free), the chain is taken out.
set chains [hold_cells_on_late_paths 10 200 25]
set count 0
foreach entry $chains {
  lassign $entry end cells hold delay
  puts [format "eco: %s: hold %.1f ps at FF, %s take %.1f ps of it" $end $hold $cells $delay]
  foreach cell $cells {
    remove_hold_cell $cell
    incr count
  }
}
puts "eco: $count hold cells taken off [llength $chains] late ends"

# Shared buffers also speed short paths, so hold is repaired with the scan enable free.
# Only ends under the margin are padded.
repair_timing -hold -hold_margin 2 -hold_missed_only -skip_cell_moves
