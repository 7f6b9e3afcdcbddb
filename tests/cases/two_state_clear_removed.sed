s/west_data\[1\] && !west_two_state/west_data[1]/
