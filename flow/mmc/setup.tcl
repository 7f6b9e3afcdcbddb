# Top design, bank views and constraints

set design mmc
set build build/layout/mmc
set bank_views build/layout/mmc_bank/views
file mkdir $build

source flow/lib/report.tcl
source flow/lib/checks.tcl
source flow/lib/hold.tcl

if {[info exists ::env(TOP_NETLIST)]} {
  set netlist $::env(TOP_NETLIST)
} else {
  set netlist build/synth/mmc/mmc.v
}
if {[info exists ::env(TOP_SDC)]} {
  set sdc $::env(TOP_SDC)
} else {
  set sdc constraints/mmc.func.sdc
}

# Ports that the stage checks expect without a delay or a constrained endpoint: both
# resets clear their synchronizers as the pins fall, and the low byte-address bits of
# AXI4-Lite are never read.
set asynchronous_inputs {rst_n axi_rst_n}
set unread_inputs {axil_awaddr[0] axil_awaddr[1] axil_araddr[0] axil_araddr[1]}

# Repair aims at 1.0 ns, and scan_en stays free, as in the bank
set ::env(CLOCK_PERIOD_PS) 1000
set ::env(SCAN_ENABLE_FREE) 1
