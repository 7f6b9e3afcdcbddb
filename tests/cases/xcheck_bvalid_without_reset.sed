# Drops the reset of the AXI write response's valid flop, which the four-state check must refuse
/^      bvalid_flop <= 1'b0;$/d
