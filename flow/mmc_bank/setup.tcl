# Bank design, kit and constraints

set design mmc_bank
set build build/layout/mmc_bank
file mkdir $build

source flow/lib/report.tcl
source flow/lib/checks.tcl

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

# Repair aims at 1.0 ns, so that the later timing ECO stays within its share of changes,
# and scan_en stays free, so that hold repair also covers the shift paths.
set ::env(CLOCK_PERIOD_PS) 1000
set ::env(SCAN_ENABLE_FREE) 1
