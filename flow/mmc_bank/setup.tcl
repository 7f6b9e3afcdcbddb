# Bank design and constraints

set design mmc_bank
# The timing ECO writes its revision's views from a folder of its own
if {[info exists ::env(BANK_BUILD)]} {
  set build $::env(BANK_BUILD)
} else {
  set build build/layout/mmc_bank
}
file mkdir $build

source flow/lib/report.tcl
source flow/lib/checks.tcl
source flow/lib/hold.tcl

if {[info exists ::env(BANK_NETLIST)]} {
  set netlist $::env(BANK_NETLIST)
} else {
  set netlist build/synth/mmc_bank/mmc_bank.v
}
if {[info exists ::env(BANK_SDC)]} {
  set sdc $::env(BANK_SDC)
} else {
  set sdc constraints/mmc_bank.func.sdc
}

# Ports that the stage checks expect without a delay or a constrained endpoint: the reset
# clears the bank's synchronizer as its pin falls, and two bits of the shadow write are
# never read (the spare bit and the slot's enable, which only the top uses).
set asynchronous_inputs {rst_n}
set unread_inputs {cfg_data[104] cfg_data[107]}

# Repair aims at 1.0 ns, so that the later timing ECO stays within its share of changes,
# and scan_en stays free, so that hold repair also covers the shift paths.
set ::env(CLOCK_PERIOD_PS) 1000
set ::env(SCAN_ENABLE_FREE) 1

# Port paths
# The top's crossbar cycle counts on about 66 ps from the clock to a bank output and
# 40 ps from a bank input into its register, so placement and repair aim the port
# paths at 80 ps and 60 ps, well inside the sign-off budget of 30% of the period.
# Scan ports are left to their shift-mode budget. Once the tree is built, the aims
# count from the mean clock arrival, as the budgets do.
proc aim_port_paths {{input_ps 60} {output_ps 80}} {
  set inputs [get_ports {acc_in_valid acc_in_data* acc_out_credit_* rsp_credit miss_credit fill_valid fill_entry* fill_data* cfg_*}]
  set outputs [get_ports {acc_in_free_* acc_out_valid acc_out_bank* acc_out_data* rsp_valid rsp_data* miss_valid miss_data* fill_credit}]
  set outside [at_mean_arrival clk]
  set_input_delay {*}$outside -max [expr {1000 - 30 - $input_ps}] $inputs
  set_output_delay {*}$outside -max [expr {1000 - 30 - $output_ps}] $outputs
}
