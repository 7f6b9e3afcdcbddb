# Top power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Core grid
# The spine's rows take M1 and M2 rails and M5 and M6 straps, as in the bank, and M7 and
# M8 feed them. M9 straps of 2.0 um, the widest the rules allow, run over the whole die
# at 7.2 um a rail, so that each of the chip's bump pads (integration notes, section
# Power) covers two or three straps of its rail. The offset puts a VSS strap on the
# die's centre line, under the bump columns. Vias above M6 keep the cut spacing of the
# kit's rules only at these cut pitches.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 2.58 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid core -layer M6 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 9.2 -pitch 21.6 -offset 5.4
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.6 -pitch 7.2 -offset 2.844
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Banks
# Each bank draws about 62 mW through its M6 straps, which are its supply pins, and the
# current enters each strap in its middle. Over every bank, M7 carries a pair of both
# rails every 5.4 um, with a VDD strap right over the middle of the bank's straps and a
# VSS strap beside it, and the 4.1 um between pairs leave room for the scan wires over
# the bottom row. M8 runs right above each bank strap of the same rail (0.96 um every
# 1.8 um, alternating), so every M7 crossing has a full stack up to M9. Straps start
# with VSS, and an offset counts from the bank's lower-left corner to the centre of the
# first strap; in the mirrored top row the bank's straps count from its upper edge.
set bank [[ord::get_db] findMaster mmc_bank]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set bank_height [expr {double([$bank getHeight]) / $units}]
foreach mpin [[$bank findMTerm VSS] getMPins] {
  foreach box [$mpin getGeometry] {
    if {[[$box getTechLayer] getName] eq "M6"} {
      set strap_middle [expr {double([$box xMin] + [$box xMax]) / 2 / $units}]
      set strap_centre [expr {double([$box yMin] + [$box yMax]) / 2 / $units}]
    }
  }
}
set m7_width 0.544
set m7_gap 0.2
set m7_offset [expr {fmod($strap_middle - $m7_width - $m7_gap, 5.4)}]
set m8_offsets [list R0 [expr {fmod($strap_centre, 3.6)}] MX [expr {fmod($bank_height - $strap_centre, 3.6)}]]
foreach {orientation m8_offset} $m8_offsets {
  set grid banks_$orientation
  define_pdn_grid -name $grid -macro -cells {mmc_bank} -orient $orientation -halo 0
  add_pdn_stripe -grid $grid -layer M7 -width $m7_width -spacing $m7_gap -pitch 5.4 -offset $m7_offset
  add_pdn_stripe -grid $grid -layer M8 -width 0.96 -spacing 0.84 -pitch 3.6 -offset $m8_offset
  add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid $grid -layers {M7 M8} -cut_pitch 0.078
  add_pdn_connect -grid $grid -layers {M8 M9} -cut_pitch 0.114
}

pdngen

# Every M6 supply pin of every bank must have an M8 strap of its own rail right above it,
# along most of its length
set block [ord::get_db_block]
set m8_straps {}
foreach supply {VDD VSS} {
  foreach swire [[$block findNet $supply] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M8"} {
        lappend m8_straps [list $supply [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
}
set bank_pins 0
set uncovered {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mmc_bank"} {
    continue
  }
  set transform [$inst getTransform]
  foreach iterm [$inst getITerms] {
    set supply [[$iterm getMTerm] getName]
    if {$supply ni {VDD VSS}} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "M6"} {
          continue
        }
        set rect [$box getBox]
        $transform apply $rect
        incr bank_pins
        set middle [expr {([$rect yMin] + [$rect yMax]) / 2}]
        set covered 0
        foreach strap $m8_straps {
          lassign $strap net x_low y_low x_high y_high
          set overlap [expr {min($x_high, [$rect xMax]) - max($x_low, [$rect xMin])}]
          if {$net eq $supply && $y_low <= $middle && $y_high >= $middle && $overlap > 0.9 * [$rect dx]} {
            set covered 1
            break
          }
        }
        if {!$covered} {
          lappend uncovered "[$inst getName]/$supply at [expr {double($middle) / $units}]"
        }
      }
    }
  }
}
if {$bank_pins == 0 || [llength $uncovered] > 0} {
  error "bank supply straps without an M8 strap of their rail above: $bank_pins straps, uncovered [lrange $uncovered 0 9]"
}
puts "floorplan: $bank_pins bank supply straps, each under an M8 strap of its rail"
