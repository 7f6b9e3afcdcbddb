# Bank power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Core grid
# Rails on M1 and M2 follow the rows, M5 straps feed them, and the M6 straps are the
# bank's supply pins, which the top's M7 straps cross at every bank.
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 2.58 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid core -layer M6 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM grid
# Their supply pins are M4 bars across the whole macro, so denser M5 straps over each
# macro take the bars up to the core's M6 straps; a tag SRAM is only 6.08 um wide.
define_pdn_grid -name memories -macro -cells {fakeram_.*} -halo 0.5
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 1.08 -pitch 2.4 -offset 0.6
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen
