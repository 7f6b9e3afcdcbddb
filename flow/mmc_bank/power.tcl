# Bank power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Core grid
# Rails on M1 and M2 follow the rows, M5 straps feed them, and the M6 straps are the
# bank's supply pins, which the top's M7 straps cross at every bank. The M5 pitch of
# 2.7 um holds the drop in the dense rows along the spine edge to half the bank's 1%.
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 1.23 -pitch 2.7 -offset 1.35
add_pdn_stripe -grid core -layer M6 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM grid
# Their supply pins are M4 bars across the whole macro, so wide M5 straps at 1.2 um
# take the bars up to the core's M6 straps. A tag SRAM is only 6.08 um wide and draws
# 2 mW, and with narrower straps at twice the pitch it dropped 14 mV. The grid has no
# halo, because the two tag SRAMs of a stack abut and overlapping halos cut their
# straps short of the lowest bars.
define_pdn_grid -name memories -macro -cells {fakeram_.*} -halo 0
add_pdn_stripe -grid memories -layer M5 -width 0.216 -spacing 0.384 -pitch 1.2 -offset 0.3
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen

# SRAM bar vias
# The SRAM layouts are empty, so in the GDS each M4-M5 via's M4 enclosure on a supply bar
# stands alone, and at the bar's 96 nm it breaks the rule against M4 heights of an even
# multiple of 24 nm. Each is replaced by a one-cut via whose M4 is 72 nm high and lies on
# the lower 72 nm of the bar, so its edges stay on the 24 nm grid of the bar's own edges.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set bar_via [odb::dbVia_create $block sram_bar_via45]
odb::dbBox_create $bar_via [$tech findLayer M4] -108 -48 108 24
odb::dbBox_create $bar_via [$tech findLayer V4] -108 -36 108 -12
odb::dbBox_create $bar_via [$tech findLayer M5] -108 -36 108 -12
set bar_vias 0
foreach supply {VDD VSS} {
  foreach swire [[$block findNet $supply] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        continue
      }
      set via [$sbox getBlockVia]
      if {$via eq "NULL" || ![string match via4_5_216_96_* [$via getName]]} {
        continue
      }
      lassign [$sbox getViaXY] x y
      set shape [$sbox getWireShapeType]
      odb::dbSBox_destroy $sbox
      odb::dbSBox_create $swire $bar_via $x $y $shape
      incr bar_vias
    }
  }
}
if {$bar_vias == 0} {
  error "no M4-M5 vias found on the SRAM supply bars"
}
puts "floorplan: $bar_vias SRAM bar vias of 72 nm"
