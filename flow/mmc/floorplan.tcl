# Top floorplan

source flow/mmc/setup.tcl
source flow/lib/lefs.tcl
read_lef $bank_views/mmc_bank.lef
source flow/lib/kit.tcl
read_liberty $bank_views/mmc_bank_$corner.lib

read_verilog $netlist
link_design $design
read_sdc_checked $sdc

set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]

# Die
# Four banks and three channels of at most 10 um span the width inside a 5 um edge, the
# die is exactly twice as wide as high, and the spine between the two rows takes the
# height that is left. Banks stand at multiples of 0.432 um, a whole number of sites
# and of M5 tracks, so that their pins land on the top's tracks.
set bank [[ord::get_db] findMaster mmc_bank]
set bank_width [expr {double([$bank getWidth]) / $units}]
set bank_height [expr {double([$bank getHeight]) / $units}]
set edge 5.0
set channel 10.0
set grid 0.432
set first [expr {ceil($edge / $grid) * $grid}]
set pitch [expr {floor(($bank_width + $channel) / $grid) * $grid}]
set width [expr {2 * $first + 3 * $pitch + $bank_width}]
set height [expr {$width / 2.0}]

# The core is the die less the edge, in whole rows, and the banks stand on its edges.
set row_height 0.27
set core_low [expr {ceil($edge / $row_height) * $row_height}]
set core_high [expr {$core_low + floor(($height - 2 * $core_low) / $row_height) * $row_height}]
set spine_low [expr {$core_low + $bank_height}]
set spine_high [expr {$core_high - $bank_height}]
puts [format "die %.3f x %.3f um, banks %.3f x %.3f um, channels %.3f um, spine %.3f um" \
  $width $height $bank_width $bank_height [expr {$pitch - $bank_width}] [expr {$spine_high - $spine_low}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $width $height] \
  -core_area [list $edge $core_low [expr {$width - $edge}] $core_high]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# Banks
# Banks 0 to 3 stand west to east in the bottom row, and banks 4 to 7 above them are
# mirrored, so that every bank's pins face the spine.
for {set column 0} {$column < 4} {incr column} {
  set x [expr {$first + $column * $pitch}]
  place_macro -macro_name u_bank$column -location [list $x $core_low] -orientation R0 -exact
  place_macro -macro_name u_bank[expr {$column + 4}] -location [list $x $spine_high] -orientation MX -exact
}

# Taps
# The channels between banks are narrower than a row piece that gets a tap, so they
# carry wires only.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 1.0 -halo_width_y 1.0 \
  -row_min_width 14

# Pins
# Requests and responses enter on the west edge and the memory fabric on the east edge,
# both within the spine. AXI4-Lite, clocks, resets, scan_en and the top's own chains come
# from the south, at the mouth of the middle channel, with the two clocks at its centre.
# The pins of the chains through the banks are placed later, under their column.
source flow/lib/pins.tcl
set west_ports [concat \
  [port_bits req0_valid] [port_bits req0_ready] [port_bits req0_data*] \
  [port_bits rsp0_valid] [port_bits rsp0_data*] \
  [port_bits req1_valid] [port_bits req1_ready] [port_bits req1_data*] \
  [port_bits rsp1_valid] [port_bits rsp1_data*]]
place_pin_row $west_ports west {M4 M6} [expr {$spine_low + 2.0}] [expr {$spine_high - 2.0}]

set east_ports [concat \
  [port_bits mem_req_valid] [port_bits mem_req_ready] [port_bits mem_req_data*] \
  [port_bits mem_fill_valid] [port_bits mem_fill_ready] [port_bits mem_fill_id*] \
  [port_bits mem_fill_data*]]
place_pin_row $east_ports east {M4 M6} [expr {$spine_low + 2.0}] [expr {$spine_high - 2.0}]

set south_ports [concat \
  [port_bits axil_aw*] [port_bits axil_w*] [port_bits axil_b*] [port_bits axil_ar*] [port_bits axil_r*] \
  [port_bits axi_rst_n] [port_bits rst_n] [port_bits scan_en] \
  [lrange [port_bits scan_in*] 16 end] [lrange [port_bits scan_out*] 16 end]]
set south_ports [linsert $south_ports [expr {[llength $south_ports] / 2}] clk axi_clk]
set middle [expr {$first + $pitch + $bank_width + ($pitch - $bank_width) / 2.0}]
set south_span [expr {[llength $south_ports] * 0.096}]
place_pin_row $south_ports south {M5 M7} [expr {$middle - $south_span / 2}] [expr {$middle + $south_span / 2}]


# Placement guides
# The registers of each unit are held in a box where its data enters or leaves: the
# arbiter and credits of bank k beside bank k's input pins, and the holding queues of
# source k beside its output pins. A queue that a central pick empties stands beside
# that pick, so that the bank's pin reaches it by wire alone: the response queues with
# the merge at the spine's centre, and the miss queues with the miss stream at the east
# edge. Translation and the slot registers also sit at the centre, each fill stage
# between the fill pins of its column, and the request and response registers at the
# west edge. Logic between the boxes is left free.
proc pin_span {bank_name pattern} {
  set inst [[ord::get_db_block] findInst $bank_name]
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set low {}
  set high {}
  foreach iterm [$inst getITerms] {
    if {[string match $pattern [[$iterm getMTerm] getName]]} {
      set box [$iterm getBBox]
      if {$low eq "" || [$box xMin] < $low} { set low [$box xMin] }
      if {$high eq "" || [$box xMax] > $high} { set high [$box xMax] }
    }
  }
  return [list [expr {double($low) / $units}] [expr {double($high) / $units}]]
}

set guide_boxes {}
proc guide {name prefixes x_low y_low x_high y_high {exceptions {}}} {
  global guide_boxes
  set block [ord::get_db_block]
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach other $guide_boxes {
    lassign $other other_name ox_low oy_low ox_high oy_high
    if {$x_low < $ox_high && $ox_low < $x_high && $y_low < $oy_high && $oy_low < $y_high} {
      error "guide $name overlaps $other_name"
    }
  }
  lappend guide_boxes [list $name $x_low $y_low $x_high $y_high]

  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [expr {round($x_low * $units)}] [expr {round($y_low * $units)}] \
    [expr {round($x_high * $units)}] [expr {round($y_high * $units)}]
  set count 0
  foreach inst [$block getInsts] {
    set plain [string map {\\ {}} [$inst getName]]
    set excepted 0
    foreach exception $exceptions {
      if {[string first $exception $plain] >= 0} {
        set excepted 1
      }
    }
    if {$excepted} {
      continue
    }
    foreach prefix $prefixes {
      if {[string first $prefix $plain] == 0} {
        $region addInst $inst
        incr count
        break
      }
    }
  }
  if {$count == 0} {
    error "guide $name holds no instance"
  }
  puts "guide $name: $count instances"
}

# Units beside each bank's pins
set band 14.0
for {set bank_index 0} {$bank_index < 8} {incr bank_index} {
  if {$bank_index < 4} {
    set y_low [expr {$spine_low + 1.0}]
    set y_high [expr {$spine_low + 1.0 + $band}]
  } else {
    set y_low [expr {$spine_high - 1.0 - $band}]
    set y_high [expr {$spine_high - 1.0}]
  }
  foreach {unit prefix pattern} [list \
    destination "g_destination\[$bank_index\]." acc_in_* \
    source "g_source\[$bank_index\]." acc_out_*] {
    lassign [pin_span u_bank$bank_index $pattern] x_low x_high
    guide ${unit}_$bank_index [list $prefix] $x_low $y_low $x_high $y_high
  }
}

# Units at the spine's centre, and at its ends
set centre_x [expr {$width / 2.0}]
set centre_y [expr {($spine_low + $spine_high) / 2.0}]
set centre_half_width 40.0
set centre_half_height 15.0
guide centre {u_translate0. u_translate1. u_slots. u_response0.centre u_response1.centre u_response0.u_arbiter u_response1.u_arbiter u_reset. g_merge[} \
  [expr {$centre_x - $centre_half_width}] [expr {$centre_y - $centre_half_height}] \
  [expr {$centre_x + $centre_half_width}] [expr {$centre_y + $centre_half_height}]
guide west {u_request0. u_request1. u_response0.west u_response1.west} \
  [expr {$edge + 1.0}] [expr {$spine_low + $band + 2.0}] [expr {$edge + 16.0}] [expr {$spine_high - $band - 2.0}]
guide east {u_miss. u_fill.credit u_fill.ready} \
  [expr {$width - $edge - 36.0}] [expr {$spine_low + $band + 2.0}] [expr {$width - $edge - 1.0}] [expr {$spine_high - $band - 2.0}]
guide axi {u_axi.} \
  [expr {$middle - 5.0}] [expr {$spine_low + $band + 2.0}] \
  [expr {$middle + 5.0}] [expr {min($spine_low + $band + 12.0, $centre_y - $centre_half_height - 1.0)}]

# Fill stages, one a column, between the fill pins of its two banks
for {set column 0} {$column < 4} {incr column} {
  lassign [pin_span u_bank$column fill_*] x_low x_high
  if {$x_low < $centre_x + $centre_half_width + 1.0 && $x_high > $centre_x - $centre_half_width - 1.0} {
    if {$x_low < $centre_x} {
      set x_high [expr {$centre_x - $centre_half_width - 1.0}]
    } else {
      set x_low [expr {$centre_x + $centre_half_width + 1.0}]
    }
  }
  if {$x_high > $width - $edge - 37.0} {
    set x_high [expr {$width - $edge - 37.0}]
  }
  guide fill_$column [list "u_fill.g_column\[$column\]."] $x_low [expr {$centre_y - 10.0}] $x_high [expr {$centre_y + 10.0}]
}

source flow/mmc/power.tcl

# Scan pins of the bank chains
# Chains 0 to 15 run from a bottom-row bank into the bank above it, and both banks have
# their scan pins at the east end of their spine edge. Each column's eight pins stand on
# the south edge right under those bank pins, on M7 between two supply straps, so that
# a chain's wires cross the bottom-row bank on M7 (about 120 um in and 220 um out)
# instead of running along the spine to the middle channel (up to 550 um).
set straps {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M7"} {
        lappend straps [list [expr {double([$wire xMin]) / $units}] [expr {double([$wire xMax]) / $units}]]
      }
    }
  }
}
set scan_span 1.6
for {set column 0} {$column < 4} {incr column} {
  set ports {}
  for {set chain [expr {4 * $column}]} {$chain < 4 * $column + 4} {incr chain} {
    lappend ports "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  set high [expr {[lindex [pin_span u_bank$column scan_*] 1] + 0.5}]
  foreach strap [lsort -real -decreasing -index 0 $straps] {
    lassign $strap strap_low strap_high
    if {$strap_low < $high + 0.2 && $strap_high > $high - $scan_span - 0.2} {
      set high [expr {$strap_low - 0.2}]
    }
  }
  place_pin_row $ports south M7 [expr {$high - $scan_span}] $high
}

set placed 0
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] ne "NONE"} {
    incr placed
  }
}
if {$placed != [llength [$block getBTerms]]} {
  error "pins place $placed of [llength [$block getBTerms]] ports"
}

# Scan flops
source flow/lib/scan.tcl
puts "scan: [swap_scan_flops scan_en] flops swapped to their scan twins"

report_stage floorplan -area_only
write_db $build/floorplan.odb
write_def $build/floorplan.def
