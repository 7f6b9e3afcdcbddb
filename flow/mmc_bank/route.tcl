# Bank detailed route

source flow/mmc_bank/setup.tcl
read_db $build/global.odb
set corners {SS FF}
source flow/lib/corners.tcl
source flow/lib/corner_figures.tcl

estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc_checked $sdc
set_propagated_clock [all_clocks]

# Detailed route on the global route's guides
read_guides $build/global.guide
detailed_route \
  -bottom_routing_layer M2 \
  -top_routing_layer M6 \
  -output_drc $build/reports/route.drc.rpt \
  -verbose 1

set antennas [check_antennas -report_file $build/reports/route.antenna.rpt]
puts "route: $antennas antenna violations"

check_stage route
report_stage route -area_only
write_db $build/routed.odb
write_def $build/routed.def
