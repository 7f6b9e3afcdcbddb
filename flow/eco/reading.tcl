# Timing of a routed level in one mode and at one corner, as OpenROAD's timer reads it
#
# The ECO stage's own timer takes the early latency of an output delay's reference register,
# with pessimism removal against the launch, where OpenROAD's timer takes its late latency:
# at the bank's outputs that read 26 ps harsher than OpenROAD on release 1.1's 1.0 GHz bank
# (runs/eco-correlation.rst). So the rounds' timing is read here, in OpenROAD, one corner a
# session, from the round's DEF and the stage's own SPEF.
#
# Environment: ECO_LEVEL (mmc_bank or mmc), READ_DEF, READ_SPEF, READ_MODE (func or shift),
# READ_CORNER (SS or FF), ECO_PERIOD_PS, ECO_BANK_VIEWS (the top's bank views), READ_LIBERTY
# (the folder of the sequential views without the clock gates' conditions, flow/eco.mk), READ_OUT (the
# report), READ_ENDPOINTS (how many worst endpoints a side to list, 20 by default), and
# READ_SETUP_MET in the last round.

set design $::env(ECO_LEVEL)
set mode $::env(READ_MODE)
set corner $::env(READ_CORNER)
set period $::env(ECO_PERIOD_PS)
set count 20
if {[info exists ::env(READ_ENDPOINTS)]} {
  set count $::env(READ_ENDPOINTS)
}
if {$design eq "mmc_bank"} {
  set sdc constraints/mmc_bank.$mode.sdc
} elseif {$design eq "mmc"} {
  set sdc constraints/mmc.$mode.sdc
} else {
  error "reading: no level $design"
}

# Layout and views of the corner
source flow/lib/lefs.tcl
if {$design eq "mmc"} {
  read_lef $::env(ECO_BANK_VIEWS)/mmc_bank.lef
}
set library_dir $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
  # The sequential views without the clock gates' conditions on their clock arcs, so that a
  # gate whose enable or test enable is held at 1 passes the clock, as in the circuit.
  read_liberty $::env(READ_LIBERTY)/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  read_liberty $library_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  foreach family {AO OA SIMPLE} {
    read_liberty $library_dir/asap7sc7p5t_${family}_${vt}_${corner}_nldm_211120.lib.gz
  }
}
foreach memory {fakeram_256x128 fakeram_32x46} {
  read_liberty $library_dir/$memory.lib
}
if {$design eq "mmc"} {
  read_liberty $::env(ECO_BANK_VIEWS)/mmc_bank_$corner.lib
}
read_def $::env(READ_DEF)
read_spef $::env(READ_SPEF)

# Constraints of the mode at the stage's period, with the clocks propagated
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
if {$mode eq "func"} {
  set ::env(CLOCK_PERIOD_PS) $period
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
# An input delay with a reference register is read before the SPEF reaches it, so read it again.
read_spef $::env(READ_SPEF)

# Figures, and the worst endpoints of each side
set name [file rootname [file tail $::env(READ_DEF)]]
set line [format "%s %s %s at %s ps: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" \
  $name $mode $corner $period \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
puts "reading: $line"
set out [open $::env(READ_OUT).new w]
puts $out "# $line"
puts $out "# side\tslack_ps\tendpoint"
foreach side {max min} {
  set slacks {}
  foreach path [find_timing_paths -path_delay $side -group_path_count [expr {max(200, 10 * $count)}] -endpoint_path_count 1 -sort_by_slack] {
    set pin [get_full_name [$path pin]]
    if {![dict exists $slacks $pin] || [$path slack] < [dict get $slacks $pin]} {
      dict set slacks $pin [$path slack]
    }
  }
  set ranked [lsort -real -stride 2 -index 1 $slacks]
  foreach {pin slack} [lrange $ranked 0 [expr {2 * $count - 1}]] {
    puts $out [format "%s\t%.2f\t%s" $side [expr {$slack * 1e12}] $pin]
  }
}
close $out
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 > $::env(READ_OUT).paths
report_checks -path_delay min -group_path_count 3 -digits 1 >> $::env(READ_OUT).paths
file rename -force $::env(READ_OUT).new $::env(READ_OUT)

# No round may leave hold negative at FF, and the last must meet setup at SS
if {$corner eq "FF" && [worst_slack -min] < 0} {
  error "$name $mode: negative hold slack at FF"
}
if {$corner eq "SS" && [info exists ::env(READ_SETUP_MET)] && [worst_slack -max] < 0} {
  error "$name $mode: negative setup slack at SS in the last round"
}
