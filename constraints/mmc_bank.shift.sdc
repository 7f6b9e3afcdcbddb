# Bank partition, scan shift mode (ps, fF)

# Shift clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 300 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have one timing view for every corner, so they are derated twice as much as the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_*]

# Scan shift is on for the whole mode.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs [delete_from_list [all_inputs -no_clocks] [get_ports rst_n]]
set_input_delay {*}$outside -max 5000 $inputs
set_output_delay {*}$outside -max 5000 [all_outputs]

# Earliest arrivals
# Each interface's earliest input arrival and its outputs' hold requirement come from
# flat hold at FF on the routed top, less a guard for the clock trees of a rebuild (see
# the specification, section Bank port budgets). Both modes take the same values, since
# the scan flops keep their hold check on D in the shift mode too. scan_in stays at 0,
# as banks 0 to 3 take it straight from the top's ports.
set_input_delay {*}$outside -min 55 [get_ports {acc_in_valid acc_in_data*}]
set_input_delay {*}$outside -min 40 [get_ports {rsp_credit cfg_*}]
set_input_delay {*}$outside -min 20 [get_ports miss_credit]
set_input_delay {*}$outside -min 5 [get_ports {fill_valid fill_entry* fill_data*}]
set_input_delay {*}$outside -min 0 [get_ports {acc_out_credit_* scan_en scan_in*}]
set_output_delay {*}$outside -min 20 [get_ports scan_out*]
set_output_delay {*}$outside -min 10 [get_ports fill_credit]
set_output_delay {*}$outside -min 0 [get_ports {acc_in_free_* acc_out_valid acc_out_bank* acc_out_data* rsp_valid rsp_data* miss_valid miss_data*}]

# Asynchronous reset
# The reset clears the bank's synchronizer as the pin falls, so it is held to one period from the pin to every
# endpoint, into the clears and on through the synchronizer's output, and its hold checks go.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
