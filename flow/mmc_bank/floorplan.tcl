# Bank floorplan

source flow/mmc_bank/setup.tcl
source flow/lib/lefs.tcl
source flow/lib/kit.tcl

read_verilog $netlist
link_design $design
read_sdc_checked $sdc
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Outline
# The core holds the netlist's cells and the macros at the starting utilization. Its
# aspect follows from the top, a 2:1 die of four bank columns with 10 um channels and
# 5 um edges, whose spine must keep 100 um (101.5 here, for the top's rounding to its
# grids): the bank is then (spine - 1.5 channel + edge) / 2 wider than it is tall.
# The die adds a strip above the core for the pins, clear of the M5 and M6 straps, and
# a thin margin on the other sides, so that no rail or strap ends on the outline.
set utilization 0.56
set spine 101.5
set top_channel 10.0
set top_edge 5.0
set row_height 0.27
set site_width 0.054
set pin_strip [expr {4 * $row_height}]
set margin [expr {2 * $row_height}]

set data_width 16.72
set data_height 84.0
set tag_width 6.08
set tag_height 11.2
set halo 1.0

set core_target [expr {([cell_area cell] + [cell_area macro]) / $utilization}]
set wider [expr {($spine - 1.5 * $top_channel + $top_edge) / 2.0 - $margin + $pin_strip}]
set core_height [expr {(-$wider + sqrt($wider * $wider + 4.0 * $core_target)) / 2.0}]

# The band above the data SRAMs needs 15 um at least, and row pieces under 14 um get no
# tap, so with the end caps every channel holds 20 um at least.
set least_band 15.0
set least_channel 20.0
set core_height [expr {floor(max($core_height, $data_height + $least_band) / $row_height) * $row_height}]
set least_width [expr {4 * $data_width + 2 * $tag_width + 3 * $least_channel}]
set core_width [expr {ceil(max($core_height + $wider, $least_width) / $site_width) * $site_width}]
set width [expr {$core_width + 2 * $margin}]
set height [expr {$margin + $core_height + $pin_strip}]
puts [format "outline %.3f x %.3f um, core %.3f x %.3f um, band %.2f um" \
  $width $height $core_width $core_height [expr {$core_height - $data_height}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M6 -clock M4-M6

# Data SRAMs
# Two face-to-face pairs stand on the south edge, each pair's pins facing the channel
# between its two macros, which carries the read and write data. Their M4 pins land on
# tracks only at multiples of 0.048 um in y, so they stand just above the core's edge.
set data_macros {}
set tag_macros {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x128 { lappend data_macros [$inst getName] }
    fakeram_32x46 { lappend tag_macros [$inst getName] }
  }
}
set data_macros [lsort -dictionary $data_macros]
set tag_macros [lsort -dictionary $tag_macros]
if {[llength $data_macros] != 4 || [llength $tag_macros] != 4} {
  error "expected four data and four tag SRAMs, found [llength $data_macros] and [llength $tag_macros]"
}

set channel [expr {($core_width - 4 * $data_width - 2 * $tag_width) / 3.0}]
set west $margin
set east [expr {$margin + $core_width}]
set inner_west [expr {$west + 2 * $data_width + $channel}]
set inner_east [expr {$east - 2 * $data_width - $channel}]
set data_places [list \
  [list $west MY] \
  [list [expr {$west + $data_width + $channel}] R0] \
  [list $inner_east MY] \
  [list [expr {$east - $data_width}] R0]]
set data_bottom [expr {ceil($margin / 0.048) * 0.048}]
foreach inst $data_macros place $data_places {
  place_macro -macro_name $inst -location [list [lindex $place 0] $data_bottom] -orientation [lindex $place 1] -exact
}

# Tag SRAMs
# They stand back to back with the inner data SRAMs, at the top of the middle channel,
# next to the compare logic in the band. Their M4 pins land on tracks only at
# multiples of 0.048 um in y. Each is an M4 obstruction over its whole area, so the two
# of a stack keep the wide-metal spacing of 0.072 um between them.
set tag_top [expr {floor(($margin + $data_height - $tag_height) / 0.048) * 0.048}]
set tag_below [expr {floor(($tag_top - $tag_height - 0.072) / 0.048) * 0.048}]
set tag_places [list \
  [list $inner_west $tag_top MY] \
  [list $inner_west $tag_below MY] \
  [list [expr {$inner_east - $tag_width}] $tag_top R0] \
  [list [expr {$inner_east - $tag_width}] $tag_below R0]]
foreach inst $tag_macros place $tag_places {
  place_macro -macro_name $inst -location [lrange $place 0 1] -orientation [lindex $place 2] -exact
}

# Room for hold buffers
# An SRAM input may need about five hold buffers. A strip in front of each pin edge
# is kept at 30% density, so that they can be placed next to their pins after the tree.
# It starts 0.5 um past the halo, because end caps under a blockage count as misplaced.
set strip 4.0
set strip_gap [expr {$halo + 0.5}]
foreach inst [concat $data_macros $tag_macros] {
  set box [[$block findInst $inst] getBBox]
  set x_low [expr {double([$box xMin]) / $units}]
  set x_high [expr {double([$box xMax]) / $units}]
  set y_low [expr {double([$box yMin]) / $units}]
  set y_high [expr {double([$box yMax]) / $units}]
  if {[[$block findInst $inst] getOrient] eq "MY"} {
    set region [list [expr {$x_high + $strip_gap}] $y_low [expr {$x_high + $strip_gap + $strip}] $y_high]
  } else {
    set region [list [expr {$x_low - $strip_gap - $strip}] $y_low [expr {$x_low - $strip_gap}] $y_high]
  }
  create_blockage -region $region -max_density 30
}

# Port registers
# Every port but scan_en is registered right at its pin, and the top's crossbar cycle
# counts on it, so the flops of the ports (and the inverters between an output flop
# and its pin) are held in a strip along the north edge, at half density.
set port_cells {}
foreach bterm [$block getBTerms] {
  if {[lsearch -exact {clk scan_en} [$bterm getName]] >= 0 || [string match scan_* [$bterm getName]]} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$bterm getIoType] eq "INPUT" && [[$iterm getMTerm] getName] eq "D"} {
      lappend port_cells $inst
    } elseif {[$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal]} {
      lappend port_cells $inst
      if {![string match DFF* [[$inst getMaster] getName]]} {
        set inner [[$inst findITerm A] getNet]
        foreach inner_iterm [$inner getITerms] {
          if {[$inner_iterm isOutputSignal]} {
            lappend port_cells [$inner_iterm getInst]
          }
        }
      }
    }
  }
}
set port_cells [lsort -unique $port_cells]
set port_area 0.0
foreach inst $port_cells {
  set master [$inst getMaster]
  set port_area [expr {$port_area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
}
set core_top [expr {$margin + $core_height}]
set strip_depth [expr {max(2.0, ceil($port_area / (0.5 * $core_width) / $row_height) * $row_height)}]
set port_region [odb::dbRegion_create $block port_registers]
odb::dbBox_create $port_region [expr {round($margin * $units)}] [expr {round(($core_top - $strip_depth) * $units)}] \
  [expr {round(($margin + $core_width) * $units)}] [expr {round($core_top * $units)}]
foreach inst $port_cells {
  $port_region addInst $inst
}
puts [format "port registers: %d cells, %.1f um2, in the top %.2f um of the core" [llength $port_cells] $port_area $strip_depth]

# Taps
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo \
  -row_min_width 14

# Pins
# Every port sits on the north edge, which faces the spine, in the order in which data
# flows past the bank. Clock and reset take the middle, where the top's trunk taps it.
source flow/lib/pins.tcl
set pin_order [concat \
  [port_bits acc_in_valid] [port_bits acc_in_data*] [port_bits acc_in_free_*] \
  [port_bits acc_out_valid] [port_bits acc_out_bank*] [port_bits acc_out_data*] \
  [port_bits acc_out_credit_*] \
  [port_bits rsp_valid] [port_bits rsp_data*] [port_bits rsp_credit] \
  [port_bits miss_valid] [port_bits miss_data*] [port_bits miss_credit] \
  [port_bits fill_valid] [port_bits fill_entry*] [port_bits fill_data*] [port_bits fill_credit] \
  [port_bits cfg_valid] [port_bits cfg_data*] [port_bits cfg_flush] \
  [port_bits scan_en] [port_bits scan_in*] [port_bits scan_out*]]
set pin_order [linsert $pin_order [expr {[llength $pin_order] / 2}] clk rst_n]
if {[llength $pin_order] != [llength [$block getBTerms]]} {
  error "pin order names [llength $pin_order] of [llength [$block getBTerms]] ports"
}
place_pin_row $pin_order north M5 1.0 [expr {$width - 1.0}]

source flow/mmc_bank/power.tcl

# Scan flops
source flow/lib/scan.tcl
puts "scan: [swap_scan_flops scan_en] flops swapped to their scan twins"

report_stage floorplan -area_only
write_db $build/floorplan.odb
write_def $build/floorplan.def
