# Top design, bank views and constraints

set design mmc
set build build/layout/mmc
set bank_views build/layout/mmc_bank/views
file mkdir $build

source flow/lib/report.tcl
source flow/lib/checks.tcl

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

# Repair aims at 1.0 ns, and scan_en stays free, as in the bank
set ::env(CLOCK_PERIOD_PS) 1000
set ::env(SCAN_ENABLE_FREE) 1
