# Lets the release of an entry wake a victim waiter of any set in the last pool slot, which the misses run's release-scope case must refuse
s/^          if (!linked\[s\] && release_valid && slot_access\[s\].address\[14:10\] == extract_set)$/          if (!linked[s] \&\& release_valid \&\& (s == POOL_DEPTH - 1 || slot_access[s].address[14:10] == extract_set))/
