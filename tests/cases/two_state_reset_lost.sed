/two_state <= 1'b0;/d
