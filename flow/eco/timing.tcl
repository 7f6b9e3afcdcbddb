# Timing of an ECO round in one mode: setup at SS and hold at FF, at the stage's period

set mode $::env(ECO_MODE)
source flow/eco/setup.tcl
set name [file rootname [file tail $::env(ECO_START)]]
read_spef [file rootname $::env(ECO_START)].spef
read_mode $mode

set line [format "%s %s at %s ps: setup WNS %.1f ps TNS %.1f ps at SS, hold WNS %.1f ps TNS %.1f ps at FF" $name $mode $eco_period \
  [worst_slack -max -corner SS] [total_negative_slack -max -corner SS] \
  [worst_slack -min -corner FF] [total_negative_slack -min -corner FF]]
puts "timing: $line"

set out [open $build/reports/$name.$mode.txt w]
puts $out $line
with_output_to_variable text {
  report_checks -path_delay max -corner SS -group_path_count 3 -fields {slew cap fanout} -digits 1
  report_checks -path_delay min -corner FF -group_path_count 3 -digits 1
}
puts $out $text
close $out

# No round may leave hold negative at FF, and the last must meet setup at SS
if {[worst_slack -min -corner FF] < 0} {
  error "$name $mode: negative hold slack at FF"
}
if {[info exists ::env(ECO_SETUP_MET)] && [worst_slack -max -corner SS] < 0} {
  error "$name $mode: negative setup slack at SS in the last round"
}
