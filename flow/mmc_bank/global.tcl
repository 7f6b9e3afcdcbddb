# Bank global route, repair on its estimates and antenna check

source flow/mmc_bank/setup.tcl
read_db $build/cts.odb
set corners {SS FF}
source flow/lib/corners.tcl
source flow/lib/corner_figures.tcl

# Constraints
# The budgets count from the mean clock arrival, which is taken from the tree with
# placement estimates, so those are in place before the constraints are read.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc_checked $sdc
set_propagated_clock [all_clocks]

# Global route
# Signals stay on M2 to M6, the bank's limit, and the clock on M4 to M6. A quarter of
# every layer's capacity is held back for the detailed router, as in the kit's flow.
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25
global_route -congestion_report_file $build/reports/global.congestion.rpt -verbose

# Repair on the routes
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin 0
repair_hold global 10

# A hold buffer at the far end of an SRAM write-data net, which reaches all four data
# SRAMs, left the net's driver over the slew limit, so slew and load are repaired again.
repair_design

global_route -start_incremental
detailed_placement
global_route -end_incremental
global_connect

# Antennas
# ASAP7's technology LEF states no antenna rules and the kit has no diode cell, so the
# check is kept to show that nothing is left to repair.
set antennas [check_antennas -report_file $build/reports/global.antenna.rpt]
puts "global: $antennas antenna violations"

estimate_parasitics -global_routing
report_corners global
check_stage global
report_stage global
write_db $build/global.odb
write_def $build/global.def
write_guides $build/global.guide
