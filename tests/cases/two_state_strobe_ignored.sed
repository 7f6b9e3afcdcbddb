s/pending_two_state <= held_strobe\[0\] ? held_data\[3\] : slot_two_state\[command_slot\];/pending_two_state <= held_data[3];/
