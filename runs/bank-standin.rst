Bank floorplan on a stand-in netlist
====================================

Before the bank's RTL existed we brought up the floorplan, grid and scan scripts on a
netlist of our own: the real port list, the four data and four tag SRAMs, a register
at every port and some 2,700 further flops (9,766 cells). Each failure below was
fixed in the scripts before the real netlist arrived.

End caps under the hold-buffer strips
-------------------------------------

The first placement stopped in ``check_placement`` with 1,416 cells "not assigned to
rows". All of them were end caps. The strips in front of the SRAM pins, kept at 30%
density for hold buffers, began right at the edge of the macro halo, where ``tapcell``
puts its end caps, and the legality check counts a fixed cell under a blockage as
misplaced. The strips now begin 0.5 um past the halo.

Supply pins on every layer
--------------------------

With the core filling the die, the M1 and M2 rails and the M5 straps of the SRAM grid
touched the outline, and the grid made supply pins of them (96 on M1, 96 on M2, 28 on
M5, besides the wanted M6 straps). The core now sits 0.54 um inside the die on the
west, east and south sides, and 1.08 um below the north edge, where the signal pins
stand clear of the straps. Only M6 supply pins remain.

Channels without rows
---------------------

At the narrowest outline the three channels were 16.2 um wide. With a 1 um halo and
the end caps, the row pieces fell under the 14 um below which no tap fits, and
``tapcell`` dropped them, so the channels held no cells at all. Every channel now keeps
20 um at least.

Scan enable timed at the functional period
------------------------------------------

The flow leaves ``scan_en`` free, so that hold repair covers the shift paths. Its
setup was then timed at 1 ns with 70% of the period outside, over a net of some 2,700
scan enables, and it set the bank's slack after global placement (WNS -85.0 ps and
TNS -22.7 ns, all on ``SE`` pins). Its setup is a shift-mode matter at 10 ns, so the
flow now reads it as a false path for setup only, which gave -1.3 ps and -1.3 ps.
Hold on those paths is still timed.

Checks seen to fail
-------------------

Each check of the placement stage was run once on a bad input and stopped the stage.

================================================  ==============================================
bad input                                         message
================================================  ==============================================
``set_false_path -to [get_ports no_such_port]``   constraints as read: STA-0366 port not found
output delays removed from the constraints        constraints: 190 output ports missing delay
one data SRAM moved onto its neighbour            macro overlaps, DPL-0033
a standard cell's VDD pin disconnected            supply: ``VDD`` has no supply net
``acc_in_valid`` moved to the west edge           pins: on the west edge, not the north edge
================================================  ==============================================

The last case is ``tests/cases/mmc_bank_pin_on_west_edge.sed``, which
``make bank-check-case`` applies to the placed DEF before it runs the floorplan check.

Result
------

==============================  ==========
figure                          bank-1
==============================  ==========
outline                         140.13 x 112.32 um (the narrowest)
WNS at 1000 ps                  +64.2 ps
scan chains                     685, 686, 685, 686 flops
floorplan check                 utilization 50.6% (fails, as it should for a stand-in)
==============================  ==========
