# Cuts the bank's third scan chain at its input, which the scan shift simulation must refuse
s/(scan_in\[2\])/(1'b0)/g
