# Flat timing of the routed top with every bank's own netlist and parasitics, one mode and corner a session

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set build build/layout/mmc
if {[info exists ::env(FLAT_TOP_DIR)]} {
  set build $::env(FLAT_TOP_DIR)
}
set bank_build build/layout/mmc_bank
if {[info exists ::env(FLAT_BANK_DIR)]} {
  set bank_build $::env(FLAT_BANK_DIR)
}

# Cells and SRAMs of the corner
set platform $::env(FLOW_HOME)/platforms/asap7
set library_dir $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
  read_liberty $library_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  read_liberty $library_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  foreach family {AO OA SIMPLE} {
    read_liberty $library_dir/asap7sc7p5t_${family}_${vt}_${corner}_nldm_211120.lib.gz
  }
}
foreach memory {fakeram_256x128 fakeram_32x46} {
  read_liberty $library_dir/$memory.lib
}

# Both levels' final netlists, and each bank's parasitics under its instance
set bank_netlist $bank_build/final.v
if {[info exists ::env(FLAT_BANK_NETLIST)]} {
  set bank_netlist $::env(FLAT_BANK_NETLIST)
}
read_verilog $bank_netlist
read_verilog $build/final.v
link_design mmc
read_spef $build/final.spef
for {set bank_index 0} {$bank_index < 8} {incr bank_index} {
  read_spef -path u_bank$bank_index $bank_build/final.spef
}

# Constraints of the mode, at the flow's 1000 ps in the functional mode
# The SRAMs carry the bank's own derate, since the top's constraints never meet them.
if {$mode eq "func"} {
  set ::env(CLOCK_PERIOD_PS) 1000
}
set ::clock_tree_built 1
read_sdc constraints/mmc.$mode.sdc
set_propagated_clock [all_clocks]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_*]

# The figures go to a new file that replaces the result only at the end, so a session
# that stops early leaves no result behind.
set out $build/flat/${mode}_$corner.txt
if {[info exists ::env(FLAT_OUT)]} {
  set out $::env(FLAT_OUT)
}
file mkdir [file dirname $out]
set report [open $out.new w]
proc figure {line} {
  global report
  puts $line
  puts $report $line
}

figure [format "flat %s %s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $mode $corner \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]

# Crossbar paths of the plan's budget, in the functional mode
# In the shift mode scan_en selects the scan inputs, and the paths between these
# registers are chain hops.
# The forward path runs from a source's offer register through the arbiter and mux of
# its destination into that bank's input register. The grant loop runs from a source's
# request registers (the one-hot destination of its offer) back to the source's own
# registers. Synthesis keeps no names inside the arbiters, but the only long way between
# the two runs through the destination's arbiter and the grant wire back.
set offers [get_cells {g_source*u_hold.offer_* u_translate*.offer_*}]
set bank_inputs [get_pins u_bank*/acc_in_data*]
set requests [get_cells {g_source*u_hold.offer_descriptor* g_source*u_hold.offer_state* u_translate*.offer_index*}]
set sources [get_cells {g_source*u_hold.* u_translate*}]
if {$mode ne "func"} {
  set crossbar_paths {}
} else {
  set crossbar_paths [list \
  "crossbar forward path" [list -from $offers -through $bank_inputs] \
  "grant loop" [list -from $requests -to $sources]]
}
foreach {name path_options} $crossbar_paths {
  foreach {delay kind} {max setup min hold} {
    set path_file [file rootname $out]_path.txt
    report_checks -path_delay $delay {*}$path_options -format full_clock_expanded -fields {cap slew fanout} -digits 1 > $path_file
    set text [read [set file [open $path_file]]]
    close $file
    if {![regexp {(-?[0-9.]+)\s+slack} $text -> slack]} {
      error "no $name found"
    }
    figure [format "flat %s %s: %s %s slack %.1f ps" $mode $corner $name $kind $slack]
    puts $report $text
  }
}

# Functional slack at the revision's sign-off period as well, which for the base is 960 MHz
set signoff_period $::env(FLAT_PERIOD_PS)
if {$mode eq "func" && $signoff_period != 1000} {
  set ::env(CLOCK_PERIOD_PS) $signoff_period
  read_sdc constraints/mmc.$mode.sdc
  set_propagated_clock [all_clocks]
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_*]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_*]
  figure [format "flat %s %s at %.0f MHz: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps" $mode $corner \
    [expr {1e6 / $signoff_period}] [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
}

# Figures for the check, at the clock period now read
figure [format "flat %s %s judged at %.3f ps: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $mode $corner \
  [get_property [get_clocks clk] period] [worst_slack -max] [total_negative_slack -max] \
  [worst_slack -min] [total_negative_slack -min]]
close $report
file rename -force $out.new $out
