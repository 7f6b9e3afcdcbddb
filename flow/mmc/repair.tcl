# Top repair and detailed placement, with the clock still ideal

source flow/mmc/setup.tcl
read_db $build/place.odb
source flow/lib/kit.tcl
source flow/mmc/wires.tcl
read_liberty $bank_views/mmc_bank_$corner.lib
read_sdc_checked $sdc

# Port buffers
# Repair would fold some of them into the logic behind.
source flow/lib/ports.tcl
puts "placed: [buffer_bare_ports BUFx6f_ASAP7_75t_L {clk axi_clk}] ports buffered"
detailed_placement
set_dont_touch [get_cells port_buffer_*]

# Repeaters
# Nets longer than 150 um get a repeater at least every 150 um, and the weakest buffers
# are kept out, which setup repair otherwise strings along the spine at 80 ps a stage.
set_dont_use {BUFx2_* BUFx3_* BUFx4_*}
estimate_parasitics -placement
repair_design -max_wire_length 150
repair_timing -setup -setup_margin 0
detailed_placement
improve_placement
global_connect

check_stage placed
report_stage placed
write_db $build/placed.odb
write_def $build/placed.def
