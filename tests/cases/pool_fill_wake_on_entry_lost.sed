# Loses the wake-up of a victim waiter by a fill to its set in the cycle in which it enters the pool, which the misses run's wake-timing case must refuse
s/^  assign wake_unlinked_now = fill_done && (fill_set == extract_set);$/  assign wake_unlinked_now = 1'b0;/
