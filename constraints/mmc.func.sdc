# Top level, functional mode (ps, fF)

# Core clock
# The flow repairs against 1000 ps and sets CLOCK_PERIOD_PS. The default of 1041.665 ps (960 MHz) keeps
# axi_clk at exactly twice the period and within the specification's 2.08333 ns.
set core_period 1041.665
if {[info exists ::env(CLOCK_PERIOD_PS)]} {
  set core_period $::env(CLOCK_PERIOD_PS)
}
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# AXI4-Lite clock
# Half rate from its own port, with rising edges on every other core edge, so both clocks are timed together.
create_clock -name axi_clk -period [expr {2 * $core_period}] [get_ports axi_clk]
set_clock_uncertainty -setup [expr {0.06 * $core_period}] [get_clocks axi_clk]
set_clock_uncertainty -hold 8 [get_clocks axi_clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Scan shift is off in the functional mode. With SCAN_ENABLE_FREE set, as in the flow, scan_en stays free so
# that hold repair also covers the shift paths.
if {![info exists ::env(SCAN_ENABLE_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# Request and response ports
set outside [at_mean_arrival clk]
set request_inputs [get_ports {req0_valid req0_data req1_valid req1_data}]
set_input_delay {*}$outside -max [expr {0.4 * $core_period}] $request_inputs
set_input_delay {*}$outside -min 0 $request_inputs
set request_outputs [get_ports {req0_ready req1_ready rsp0_valid rsp0_data rsp1_valid rsp1_data}]
set_output_delay {*}$outside -max [expr {0.4 * $core_period}] $request_outputs
set_output_delay {*}$outside -min 0 $request_outputs

# Memory fabric
set fabric_inputs [get_ports {mem_req_ready mem_fill_valid mem_fill_id mem_fill_data}]
set_input_delay {*}$outside -max [expr {0.5 * $core_period}] $fabric_inputs
set_input_delay {*}$outside -min 0 $fabric_inputs
set fabric_outputs [get_ports {mem_req_valid mem_req_data mem_fill_ready}]
set_output_delay {*}$outside -max [expr {0.5 * $core_period}] $fabric_outputs
set_output_delay {*}$outside -min 0 $fabric_outputs

# Core reset and test ports
set core_inputs [get_ports {scan_en scan_in}]
set_input_delay {*}$outside -max [expr {0.5 * $core_period}] $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max [expr {0.5 * $core_period}] [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]

# AXI4-Lite slave and its reset
set outside [at_mean_arrival axi_clk]
set axi_inputs [get_ports {axil_awvalid axil_awaddr axil_wvalid axil_wdata axil_wstrb axil_bready axil_arvalid axil_araddr axil_rready}]
set_input_delay {*}$outside -max $core_period $axi_inputs
set_input_delay {*}$outside -min 0 $axi_inputs
set axi_outputs [get_ports {axil_awready axil_wready axil_bvalid axil_bresp axil_arready axil_rvalid axil_rdata axil_rresp}]
set_output_delay {*}$outside -max $core_period $axi_outputs
set_output_delay {*}$outside -min 0 $axi_outputs

# Asynchronous resets
# Each reset clears its synchronizer as the pin falls, so it has no clock at the pin. Every path from it,
# into the clears and on through the synchronizers' outputs, is held to one core period, and its hold checks go.
# In the other domain such a path ends at the first stage of a data synchronizer, which may go metastable.
set reset_inputs [get_ports {rst_n axi_rst_n}]
set_max_delay $core_period -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
