# Top fill, extraction and final figures

source flow/mmc/setup.tcl
read_db $build/routed.odb
set corners {SS TT FF}
source flow/lib/corners.tcl
foreach corner_name $corners {
  read_liberty -corner $corner_name $bank_views/mmc_bank_$corner_name.lib
}
source flow/lib/corner_figures.tcl

# Fill
# Every row is filled, and mostly with decap cells: the spine is 13% cells, and plain
# fillers of one or two sites took two million instances. A check by the router finds
# no marker between the decap cells and the routed wires.
filler_placement {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
detailed_route -check_only \
  -bottom_routing_layer M2 \
  -top_routing_layer M7 \
  -output_drc $build/reports/final.drc.rpt \
  -verbose 1

estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc_checked $sdc
set_propagated_clock [all_clocks]
check_stage final

# The database and DEF are written ahead of extraction, which drops the router's patches
write_db $build/final.odb
write_def $build/final.def

# Extracted timing
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
read_spef $build/final.spef
read_sdc_checked $sdc
set_propagated_clock [all_clocks]
report_corners final

# Clock slew at the register clock pins
# Sign-off holds the typical corner to 60 ps. The figure of each corner is kept here.
foreach corner_name $corners {
  set worst 0.0
  set worst_pin ""
  foreach pin [all_registers -clock_pins] {
    with_output_to_variable text {
      report_slews -corner $corner_name -digits 1 $pin
    }
    if {[regexp {\^ [0-9.]+:([0-9.]+) v [0-9.]+:([0-9.]+)} $text -> rise fall] && max($rise, $fall) > $worst} {
      set worst [expr {max($rise, $fall)}]
      set worst_pin [get_full_name $pin]
    }
  }
  puts [format "final: %s clock slew at most %.1f ps, at %s" $corner_name $worst $worst_pin]
}

with_output_to_variable limits {
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
puts $limits
puts "final: [regexp -all {VIOLATED} $limits] pins over the slew, load or fanout limits"

report_stage final
write_verilog $build/final.v
