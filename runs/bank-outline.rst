Bank outline and first placements
=================================

The bank's core holds the netlist's cells and its eight SRAMs at the starting
utilization of 56%. The plan drew it 112 um high, the data SRAMs (84 um) plus a band
of logic along the spine edge. The first netlist from synthesis (18,702 cells) was
smaller than the plan's estimate of 26,000, and at that height its core would have been
147.4 um wide. The top's die is four such banks with three channels of 10 um and edges
of 5 um, twice as wide as high, so its spine would have shrunk to 80 um, well under
the 100 um that the spine's 1,700 horizontal signals need on M4 and M6.

Shape from the spine
--------------------

We keep both the utilization and the spine, and let the bank's aspect follow. With
bank width W, height H, channel c and edge e, the top's die is 4W + 3c + 2e wide and
half that high, and its spine is what the two rows leave:

  spine = (4W + 3c + 2e) / 2 - 2e - 2H = 2W - 2H + 1.5c - e

so the bank must be (spine - 1.5c + e) / 2 wider than it is high, 45 um for a spine of
100 um. The flow aims at 101.5 um, since the top snaps bank places to 0.432 um (whole
sites and M5 tracks) and its core to whole rows. The core is the outline less 0.54 um
on the west, east and south sides and 1.08 um on the north side, where the pins stand.
Its height then solves h (h + d) = A, where A is the cells' and macros' area over 0.56
and d the core's excess of width over height, rounded down to whole rows, and its
width follows, rounded up to whole sites. The band above the data SRAMs keeps 15 um
at least and each channel 20 um.

=========================  =================  =================
figure                     bank-2             bank-4
=========================  =================  =================
netlist                    18,702 cells       22,532 cells
bank outline               154.872 x 109.080  159.732 x 113.940
band above data SRAMs      23.5 um            28.3 um
top die                    659.016 x 329.508  678.132 x 339.066
top channels               9.720 um           9.612 um
top spine                  100.980 um         100.710 um
=========================  =================  =================

Placement
---------

The SRAMs stand as planned: data SRAMs in two face-to-face pairs on the south edge
(MY and R0), tag SRAMs back to back with the inner data SRAMs at the top of the middle
channel. All 670 signal pins lie on M5 along the north edge in data-flow order, with
``clk`` and ``rst_n`` at its middle. M5 is used because a pin on a horizontal edge
needs a vertical layer, and M5 is the bank's highest. The port registers were later
held in a strip along that edge (see ``top-crossbar.rst``).

==================================  ===========  ===========
figure                              bank-2       bank-4
==================================  ===========  ===========
WNS at 1000 ps                      +54.8 ps     +47.1 ps
TNS at 1000 ps                      0            0
hold, before repair                 -6.6 ps      -7.8 ps
endpoints under 42 ps at 960 MHz    0            0
cell area                           4076 um2     4960 um2
utilization (cells, taps, SRAMs)    60.7%        61.3%
scan chains                         4 x 1,838    4 x 2,218
global route overflow               0            0
==================================  ===========  ===========

At bank-4 the worst setup path runs from the extract stage (``extract_word``) to an
output register (+49.1 ps). A tag SRAM read through compare and way select has
+71.4 ps, of which 240 ps is the SRAM's own clock to output with its 10% derate, and
the input stage to a data SRAM's address +55.5 ps. The hold misses are the input ports
straight into their registers, with no delay outside and 8 ps of uncertainty. Hold
repair comes with the clock tree.

The trial global route ends with no overflow. Its tightest spot (117% of what detailed
routing can fill) is at the foot of the middle channel between the inner data SRAMs,
and 1.3% of the die lies above 100%. The early sign-off run (``signoff run --early``)
passes on the placed DEF, taps included.

Grid
----

A trial static analysis of the placed bank (typical corner, inputs at 10% activity,
36 to 40 mW, fed over all M6 straps) found the tag SRAMs 46.7 mV below the supply on
VDD, 6.7% against the bank's share of 1%. The analysis also warned that part of each
tag SRAM's supply bars was joined by no via. The two tag SRAMs of a stack abut, and the
halos of their SRAM grids overlapped, so the M5 straps stopped 1.2 um short of the
lowest bars. The SRAM grid now has no halo, and its M5 straps are 0.216 um wide at
1.2 um. The densest cells, the port registers along the spine edge, then dropped
6.8 mV, so the core's M5 straps went from 5.4 to 2.7 um.

===================  ========  ===============  =============  =============
worst drop on VDD    bank-4    no halo,         no halo,       bank-5, and
                               narrow M5        wide M5        core M5 2.7
===================  ========  ===============  =============  =============
tag SRAMs            46.7 mV   14.2 mV          3.4 mV         4.8 mV
data SRAMs           1.0 mV    1.0 mV           0.3 mV         0.3 mV
cells                8.4 mV    not run          6.8 mV         3.2 mV
===================  ========  ===============  =============  =============

This is not the sign-off analysis, which takes the workload's activity and 6 mW and
2 mW for each data and tag SRAM, but it leaves room under the 7 mV that 1% allows.

What is not checked yet: hold, the clock tree, routing, IR drop at the workload's
activity, and any figure at the fast corner.
