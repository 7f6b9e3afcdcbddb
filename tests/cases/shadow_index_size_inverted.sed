# Inverts bank 6's shadow copy of slot 3's index size, which the special run's index sizes in every bank must refuse
s/^  logic \[SLOTS-1:0\] slot_index_size;$/&\n  bit bank_six;\n  initial bank_six = ($sformatf("%m") == "mmc_tb.dut.u_bank6.u_shadow");/
s/^    assign slot_index_size\[s\] = size;$/    assign slot_index_size[s] = (s == 3 \&\& bank_six) ? !size : size;/
