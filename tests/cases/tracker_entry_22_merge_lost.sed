# Never lets a lookup merge into tracker entry 22, which the misses run's merges into every entry must refuse
s/^      same_sector\[e\] = live\[e\] && compare_sector\[e\];$/      same_sector[e] = (e == 22 ? 1'b0 : live[e]) \&\& compare_sector[e];/
