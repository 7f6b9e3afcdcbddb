# Moves the bank's input acc_in_valid from the north edge to the west edge, which the floorplan check must refuse
/^    - acc_in_valid + NET/,/FIXED/ s/+ FIXED ( [0-9-]* [0-9-]* ) N ;/+ FIXED ( 12 50000 ) N ;/
