Top static drop into the banks
==============================

The top's first whole sign-off run (``mmc``, commit d3e1bf8) read a static drop of 8.0% on
VDD and 11.2% on VSS against the top's share of 2%. The drop analysis draws each bank's
62 mW from the middle of every one of the bank's M6 supply straps (its supply pins), about
8.9 mA a VDD strap, and the nearest M7 strap of the same rail stood 3.7 to 7.1 um away along
0.544 um of M6 at about 0.7 ohm/um. Each bump of the chip's grid was a single 1.6 um point
on M9, which then spread 12 to 16 mA through M8 and M9 at 21.6 um a rail.

The grid
--------

``flow/mmc/power.tcl`` now builds a grid over the banks, found by their cell and split by
orientation, since the top row is mirrored:

* M7 carries a pair of both rails (0.544 um, 0.2 um apart) every 5.4 um over each bank,
  with the VDD strap right over the middle of the bank's straps and the VSS strap beside
  it. The 4.1 um between pairs keep the scan wires' lane over the bottom row.
* M8 (0.96 um) runs right above every bank strap of its rail, alternating every 1.8 um, so
  each M7 crossing has a full stack from M6 to M9. The floorplan stops if any of the 168
  bank straps lacks an M8 strap of its rail above it, and ``tests/cases/
  top_grid_rows_swapped.sed`` (the two rows' offsets exchanged) was seen to stop it.
* M9 (2.0 um, the widest that the rules allow) runs over the whole die at 7.2 um a rail,
  with a VSS strap on the die's centre line.
* Vias keep the cut pitches that passed before: 0.078 um from M6 to M8 and 0.114 um from
  M8 to M9. The spine's grid is unchanged.

The chip's side is now a bump array of 16 um pads in a 43.2 um checkerboard (integration
notes, section Power), chosen before the drop was measured with it. Each pad feeds the M9
straps of its rail under it, every 2 um along the pad, which ``scripts/bump_sources.py``
writes into ``signoff/mmc.bumps.toml`` from the routed top.

Runs
----

Each run is the sign-off command's power and drop checks alone on a top with that grid
(``--only power,ir``). The first two took the routed top of the day and only rebuilt its
grid; the third is the rebuilt top.

=====================================================  ==========  ==========  ==============
grid                                                   VDD         VSS         run
=====================================================  ==========  ==========  ==============
before: M7 at 10.8 um a rail, M9 1.6 um at 21.6 um,    8.0%        11.2%       mmc (d3e1bf8)
single-point bumps
pairs every 5.4 um, first offset, M8 0.76 um,          2.74%       1.91%       ir-top-1
M9 1.6 um at 7.2 um, pads
same, VDD strap over the middle of the bank straps     1.94%       1.53%       ir-top-2
same, M8 0.96 um and M9 2.0 um, rebuilt top            1.58%       1.35%       ir-top-3
=====================================================  ==========  ==========  ==============

In the second run the worst VDD point, the middle of bank 1's straps, was 2.25 to 2.6 um
from the nearest M7 VDD strap, and the VSS one 1.9 um, which is why VSS read lower. With
the pair moved so that the VDD strap covers the middle and the VSS strap stands 0.47 um
from it, both fell by about 5 mV. The third step widens the layers that spread each pad's
current, since M9 reads about 0.4 ohm a square in sign-off. The 1.0 GHz revision
draws about 4% more, which the last row leaves room for.

Figures of the last run (power 516.8 mW at TT, banks 62.07 mW each):

======================================  ==============  ==============
figure                                  VDD             VSS
======================================  ==============  ==============
worst drop                              11.0 mV,        9.42 mV,
                                        middle of       middle of
                                        bank 1          bank 0
bumps, average current                  128, 5.8 mA     105, 7.0 mA
current per bank strap                  8.9 mA          8.1 mA
largest current in one M6-M7 via        8.0 mA          8.6 mA
largest current in an M9 segment        3.0 mA          6.6 mA
largest current in an M8 segment        3.8 mA          3.6 mA
vias M6-M7 (cuts)                       3,002 (147,098) 3,176 (155,624)
vias M7-M8 (cuts)                       7,532 (654,108) 7,473 (645,435)
vias M8-M9 (cuts)                       5,956 (911,664) 5,883 (893,268)
======================================  ==============  ==============

The via counts are read from the routed top's database and count every grid via of the
net, spine included. Current density is not judged by sign-off and ASAP7 has no current
limits in its technology LEF, so none is checked here.

Bank SRAM grid
--------------

The same run found 20,091 M4.W.3 markers inside the banks' SRAM footprints: the M4
enclosures (0.216 x 0.096 um) of the bank's M4-M5 grid vias on the SRAMs' supply bars. The
rule forbids an M4 height that is an even multiple of 24 nm, and since the SRAM layouts
are empty, each enclosure stands alone in the GDS. ``flow/mmc_bank/power.tcl`` now
replaces each of these 12,844 vias with a one-cut via whose M4 is 72 nm high, on the
lower 72 nm of the bar, so its edges stay on the bar's 24 nm grid and the cut keeps its
enclosure on both long sides. The bank's own run reads the bars as LEF pins and cannot see
the markers, so the top's run is the one that shows the footprints clean. The bank's run
after the change (``mmc_bank``, 4423219) passed with a drop of 0.72%, against 0.67% before,
since each bar crossing now has one cut instead of two.
