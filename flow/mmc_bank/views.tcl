# Bank abstract, netlist, parasitics and timing view of one corner, for the top

source flow/mmc_bank/setup.tcl
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
}
read_db $build/final.odb
source flow/lib/kit.tcl
read_spef $build/final.spef

# A driving cell on the clock port would be counted into every arc of the view
# (25 ps), so the view is written from a copy of the constraints without them, one copy a
# corner, since the corners may run side by side.
file mkdir $build/views
set view_sdc $build/views/${design}_$corner.views.sdc
set source [open $sdc]
set copy [open $view_sdc w]
foreach line [split [read $source] "\n"] {
  if {![regexp {^\s*set_driving_cell} $line]} {
    puts $copy $line
  }
}
close $source
close $copy

# The port budgets count from the tree's mean arrival, as at sign-off
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name ${design}_$corner $build/views/${design}_$corner.lib
puts "views: $corner timing view, worst setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/views/$design.lef
  write_verilog $build/views/$design.v
  file copy -force $build/final.spef $build/views/$design.spef
}
