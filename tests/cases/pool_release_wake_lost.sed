# Drops the wake-up of a victim waiter by the release of an entry of its set, which the misses run's wake-timing case must refuse
s/^          if (!linked\[s\] && release_valid && slot_access\[s\].address\[14:10\] == extract_set)$/          if (1'b0)/
