# Top global route, repair on its estimates and antenna check

source flow/mmc/setup.tcl
read_db $build/cts.odb
set corners {SS FF}
source flow/lib/corners.tcl
source flow/mmc/wires.tcl
foreach corner_name $corners {
  read_liberty -corner $corner_name $bank_views/mmc_bank_$corner_name.lib
}
source flow/lib/corner_figures.tcl

# Constraints
# The budgets count from the mean clock arrival, which is taken from the tree with
# placement estimates, so those are in place before the constraints are read.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc_checked $sdc
set_propagated_clock [all_clocks]

# Global route
# Signals use M2 to M7 and the clock M4 to M7. A quarter of every layer's capacity is
# held back for the detailed router, as in the bank.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $build/reports/global.congestion.rpt -verbose

# Repair on the routes
# Timing alone is repaired here. A design repair on the routes buffered some 13,600
# nets near the banks for edges that no limit asks for, and the setup repair behind it
# started 550 ps short, so the routes' slew, load and fanout are only counted.
set_dont_use {BUFx2_* BUFx3_* BUFx4_*}
estimate_parasitics -global_routing
with_output_to_variable limits {
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
puts "global: [regexp -all {VIOLATED} $limits] pins over the slew, load or fanout limits on the routes"
repair_timing -setup -setup_margin 0
unset_dont_use {BUFx2_* BUFx3_* BUFx4_*}
repair_hold global 10

global_route -start_incremental
detailed_placement
global_route -end_incremental
global_connect

# Antennas
# ASAP7's technology LEF states no antenna rules, so the check is kept to show that
# nothing is left to repair.
set antennas [check_antennas -report_file $build/reports/global.antenna.rpt]
puts "global: $antennas antenna violations"

estimate_parasitics -global_routing
report_corners global
check_stage global
report_stage global
write_db $build/global.odb
write_def $build/global.def
write_guides $build/global.guide
