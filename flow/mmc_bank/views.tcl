# Bank abstract and timing view of one corner, for the top

source flow/mmc_bank/setup.tcl
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
}
read_db $build/placed.odb
source flow/lib/kit.tcl

# A driving cell on the clock port would be counted into every arc of the view
# (25 ps), so the view is written from a copy of the constraints without them.
file mkdir $build/views
set view_sdc $build/views/$design.views.sdc
set source [open $sdc]
set copy [open $view_sdc w]
foreach line [split [read $source] "\n"] {
  if {![regexp {^\s*set_driving_cell} $line]} {
    puts $copy $line
  }
}
close $source
close $copy
read_sdc $view_sdc

estimate_parasitics -placement
write_timing_model -library_name ${design}_$corner $build/views/${design}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/views/$design.lef
}
