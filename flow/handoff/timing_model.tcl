# Timing model of the routed top at one corner

set corner $::env(HANDOFF_CORNER)
read_db $::env(HANDOFF_DB)
source flow/lib/kit.tcl
read_liberty $::env(HANDOFF_BANK_VIEW)
read_spef $::env(HANDOFF_SPEF)

# Constraints
# The copy has no set_driving_cell, which the model would count into every arc.
# scan_en stays free, as in the bank's views, so that it keeps its arcs.
set ::env(SCAN_ENABLE_FREE) 1
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

write_timing_model -library_name mmc_$corner $::env(HANDOFF_LIB)

# Figures with scan shift off, as signed off
set_case_analysis 0 [get_ports scan_en]
puts [format "handoff: %s timing model, worst setup %.1f ps, hold %.1f ps at 960 MHz" $corner [worst_slack -max] [worst_slack -min]]
