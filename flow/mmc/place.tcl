# Top global placement, scan chains and legalization

source flow/mmc/setup.tcl
read_db $build/floorplan.odb
source flow/lib/kit.tcl
source flow/mmc/wires.tcl
read_liberty $bank_views/mmc_bank_$corner.lib
read_sdc_checked $sdc
source flow/lib/pins.tcl
source flow/lib/scan.tcl

# First placement, for the chains' order
global_placement -timing_driven -density 0.6

source flow/mmc/scan.tcl

global_placement -timing_driven -density 0.6 -incremental
detailed_placement
global_connect

check_stage place
report_stage place
write_db $build/place.odb
write_def $build/place.def
