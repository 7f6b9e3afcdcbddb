# Top signal wire estimates
# The kit's default signal estimate (32 ohm/um) is that of the lower layers, where a long
# net would need a repeater every 50 um or so. The top's long nets run along the spine on
# M6 and across the rows on M7, where the plan's budget puts a BUFx12f every 150 um, so
# the estimates take those two layers' values.
set_wire_rc -signal -layers {M6 M7}
