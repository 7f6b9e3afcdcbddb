# Timing model of a routed level at one corner

set corner $::env(HANDOFF_CORNER)
set level $::env(HANDOFF_LEVEL)
read_db $::env(HANDOFF_DB)
source flow/lib/kit.tcl
foreach view $::env(HANDOFF_BLOCK_VIEWS) {
  read_liberty $view
}
read_spef $::env(HANDOFF_SPEF)

# Constraints
# The copy has no set_driving_cell, which the model would count into every arc.
# scan_en stays free, as in the bank's views, so that it keeps its arcs.
# The SDC falls back to 960 MHz without CLOCK_PERIOD_PS, which would give the
# 1.0 GHz revision wrong models, so the period must be set and is checked here.
if {![info exists ::env(CLOCK_PERIOD_PS)]} {
  error "handoff: CLOCK_PERIOD_PS is not set"
}
set ::env(SCAN_ENABLE_FREE) 1
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
set period [get_property [get_clocks clk] period]
if {abs($period - $::env(CLOCK_PERIOD_PS)) > 0.001} {
  error "handoff: clk has a period of [format %.3f $period] ps, not $::env(CLOCK_PERIOD_PS) ps"
}

write_timing_model -library_name ${level}_$corner $::env(HANDOFF_LIB)

# Figures with scan shift off, as signed off
set_case_analysis 0 [get_ports scan_en]
puts [format "handoff: %s %s timing model at %s ps, worst setup %.1f ps, hold %.1f ps" \
  $level $corner $::env(CLOCK_PERIOD_PS) [worst_slack -max] [worst_slack -min]]
