# Top repair and detailed placement, with the clock still ideal

source flow/mmc/setup.tcl
read_db $build/place.odb
source flow/lib/kit.tcl
read_liberty $bank_views/mmc_bank_$corner.lib
read_sdc_checked $sdc

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0
detailed_placement
improve_placement
global_connect

check_stage placed
report_stage placed
write_db $build/placed.odb
write_def $build/placed.def
