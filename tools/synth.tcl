# Synthesis of one level: gatesyn tools/synth.tcl LEVEL FOLDER SDC BOXES VIEWS SOURCES

lassign $argv level folder constraints boxes views
set sources [lrange $argv 5 end]
file mkdir $folder
if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
}

# Cell libraries at the slow corner
# SLVT stays out of the base netlist, so that the timing ECO keeps its room under the 25% cap.
set platform $::env(FLOW_HOME)/platforms/asap7
foreach flavour {LVT RVT} {
  foreach family {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${flavour}_SS_nldm_*.lib*]
  }
}

# Macros last: the SRAMs, then the views of hardened blocks
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram_32x46.lib
foreach view $views {
  read_liberty $view
}

# Cells kept out
# The flow swaps every flop for SDFH, so flops without that scan twin are barred, as are the scan flops themselves.
# The flop with a clear stays allowed for the reset synchronizers, the only registers that the RTL clears
# asynchronously; the flow leaves them off the chains.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DHL* DLL*}

# Registers keep their names and polarity for equivalence checking
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Sources, with hardened blocks as black boxes
set options {}
foreach box $boxes {
  lappend options -blackbox $box
}
read_rtl -top $level {*}$options $sources

# Constraints at the period that the flow repairs against
set ::env(CLOCK_PERIOD_PS) 1000
read_sdc -read_dir /opt/signoff $constraints

synthesize -stages $folder/stages

# Results
report_results > $folder/results.txt
report_cell_usage -flat > $folder/cells.txt
report_checks -path_count 10 > $folder/paths.txt
write_netlist $folder/$level.v
