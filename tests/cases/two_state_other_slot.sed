s/slot_two_state\[west_data\[17:16\]\]/slot_two_state[{west_data[17], !west_data[16]}]/
