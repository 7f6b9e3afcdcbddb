# Top level, scan shift mode (ps, fF)

# Shift clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name axi_clk -period 10000 [get_ports axi_clk]
set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Scan shift is on for the whole mode.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# Core clock ports
set outside [at_mean_arrival clk]
set core_inputs [get_ports {scan_en scan_in req0_valid req0_data req1_valid req1_data mem_req_ready mem_fill_valid mem_fill_id mem_fill_data}]
set_input_delay {*}$outside -max 5000 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set core_outputs [get_ports {scan_out req0_ready req1_ready rsp0_valid rsp0_data rsp1_valid rsp1_data mem_req_valid mem_req_data mem_fill_ready}]
set_output_delay {*}$outside -max 5000 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# AXI4-Lite ports
set outside [at_mean_arrival axi_clk]
set axi_inputs [get_ports {axil_awvalid axil_awaddr axil_wvalid axil_wdata axil_wstrb axil_bready axil_arvalid axil_araddr axil_rready}]
set_input_delay {*}$outside -max 5000 $axi_inputs
set_input_delay {*}$outside -min 0 $axi_inputs
set axi_outputs [get_ports {axil_awready axil_wready axil_bvalid axil_bresp axil_arready axil_rvalid axil_rdata axil_rresp}]
set_output_delay {*}$outside -max 5000 $axi_outputs
set_output_delay {*}$outside -min 0 $axi_outputs

# Asynchronous resets
# Each reset clears its synchronizer as the pin falls, so it has no clock at the pin. Every path from it,
# into the clears and on through the synchronizers' outputs, is held to one shift period, and its hold checks go.
# In the other domain such a path ends at the first stage of a data synchronizer, which may go metastable.
set reset_inputs [get_ports {rst_n axi_rst_n}]
set_max_delay 10000 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
