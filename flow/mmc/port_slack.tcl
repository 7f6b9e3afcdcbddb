# Hold slack at every bank pin at FF in one mode, through each pin of every bank in the
# flat top or at each port of the bank alone (PORT_SLACK_LEVEL=bank)

set mode $::env(PORT_SLACK_MODE)
set level $::env(PORT_SLACK_LEVEL)
set top_build build/layout/mmc
set bank_build build/layout/mmc_bank
set out $::env(PORT_SLACK_OUT)
file mkdir [file dirname $out]

set platform $::env(FLOW_HOME)/platforms/asap7
set library_dir $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
  read_liberty $library_dir/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib
  read_liberty $library_dir/asap7sc7p5t_INVBUF_${vt}_FF_nldm_220122.lib.gz
  foreach family {AO OA SIMPLE} {
    read_liberty $library_dir/asap7sc7p5t_${family}_${vt}_FF_nldm_211120.lib.gz
  }
}
foreach memory {fakeram_256x128 fakeram_32x46} {
  read_liberty $library_dir/$memory.lib
}

read_verilog $bank_build/final.v
set ::clock_tree_built 1
if {$level eq "bank"} {
  link_design mmc_bank
  read_spef $bank_build/final.spef
  read_sdc constraints/mmc_bank.$mode.sdc

  # The budgets are derived from an earliest arrival of 0 at every port
  set outside [at_mean_arrival clk]
  set_input_delay {*}$outside -min 0 [delete_from_list [all_inputs -no_clocks] [get_ports rst_n]]
  set_output_delay {*}$outside -min 0 [all_outputs]
} else {
  read_verilog $top_build/final.v
  link_design mmc
  read_spef $top_build/final.spef
  for {set bank_index 0} {$bank_index < 8} {incr bank_index} {
    read_spef -path u_bank$bank_index $bank_build/final.spef
  }
  read_sdc constraints/mmc.$mode.sdc
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_*]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_*]
}
set_propagated_clock [all_clocks]

# One line a pin: instance, port, direction and the worst hold slack through it
set report [open $out w]
if {$level eq "bank"} {
  set instances {{}}
} else {
  set instances {}
  for {set bank_index 0} {$bank_index < 8} {incr bank_index} {
    lappend instances u_bank$bank_index
  }
}
set bank_ports {}
if {$level eq "bank"} {
  foreach port [get_ports *] {
    lappend bank_ports [list [get_full_name $port] [get_property $port direction]]
  }
} else {
  foreach pin [get_pins u_bank0/*] {
    lappend bank_ports [list [get_property $pin lib_pin_name] [get_property $pin direction]]
  }
}
set lines 0
foreach instance $instances {
  foreach entry $bank_ports {
    lassign $entry name direction
    if {$name in {clk rst_n scan_en}} {
      continue
    }
    if {$level eq "bank"} {
      set object [get_ports $name]
    } else {
      set object [get_pins $instance/$name]
    }
    set slack [get_property $object slack_min]
    if {$slack eq ""} {
      set slack unconstrained
    }
    puts $report [format "%s %s %s %s" [expr {$instance eq "" ? "bank" : $instance}] $name $direction $slack]
    incr lines
  }
}
close $report
puts "port slack: $level $mode, $lines pins written to $out"
