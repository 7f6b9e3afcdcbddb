# Timing of a changed top as the ECO readings take it, and the change's own paths
#
# Environment as for flow/eco/reading.tcl, whose figures and limits hold; its failure is
# raised once the change's paths are reported.

set failure ""
if {[catch {source flow/eco/reading.tcl} failure]} {
  set failed 1
} else {
  set failed 0
}
if {$failed && ![regexp {negative (setup|hold) slack} $failure]} {
  error $failure
}
set side [expr {$corner eq "SS" ? "max" : "min"}]

# The two-state registers to the response ports, the CONTROL read-back, and the new
# registers' own inputs
set two_state [get_cells {u_slots.g_slot*.two_state$_SDFF_PP0_}]
set paths [list \
  "two_state to rsp0_data\[1\]" [list -from $two_state -to [get_ports {rsp0_data[1]}]] \
  "two_state to rsp1_data\[1\]" [list -from $two_state -to [get_ports {rsp1_data[1]}]] \
  "rsp0_data\[1\]" [list -to [get_ports {rsp0_data[1]}]] \
  "rsp1_data\[1\]" [list -to [get_ports {rsp1_data[1]}]] \
  "CONTROL read to command_read_data\[3\]" [list -to [get_pins {u_slots.command_read_data[3]$_DFFE_PP_/D}]] \
  "two_state to command_read_data\[3\]" [list -from $two_state -to [get_pins {u_slots.command_read_data[3]$_DFFE_PP_/D}]] \
  "CONTROL merge to write_word\[3\]" [list -to [get_pins {u_slots.write_word[3]$_DFFE_PP_/D}]] \
  "pending_two_state" [list -to [get_pins {u_slots.pending_two_state$_DFFE_PP_/D}]] \
  "two_state" [list -to [get_pins {u_slots.g_slot*.two_state$_SDFF_PP0_/D}]] \
]
set out [open $::env(READ_OUT).change w]
foreach {name arguments} $paths {
  set path [lindex [find_timing_paths -path_delay $side {*}$arguments -group_path_count 1] 0]
  if {$path eq ""} {
    set line "$name: no path"
  } else {
    set line [format "%s: %s slack %.1f ps from %s" $name [expr {$side eq "max" ? "setup" : "hold"}] \
      [expr {[$path slack] * 1e12}] [get_full_name [get_property $path startpoint]]]
  }
  puts "reading: $mode $corner $line"
  puts $out $line
}
close $out
foreach {name arguments} $paths {
  report_checks -path_delay $side {*}$arguments -fields {slew cap fanout} -digits 1 >> $::env(READ_OUT).change
}

if {$failed} {
  error $failure
}
