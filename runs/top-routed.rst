Top from placement to GDS
=========================

The top was taken from placement through the clock tree, routing to M7, fill and a
GDS with the eight bank layouts merged in, on the netlist of the reset change (27,837
cells, 10,080 flops) and the bank-9 views. Every stage ran at eight threads on
OpenROAD's commands in the router. The figures are at SS against 1000 ps unless a line says
otherwise.

Repeaters on the spine
----------------------

On the netlist with offer registers the placed top missed by 131.8 ps (top-10). Two
kinds of path set the slack, and both came from the repair's picture of a long wire.
The kit's default signal estimate (32.3 ohm/um, a lower layer) makes an optimal
repeater gap of some 50 um, so the repair strung weak buffers along the spine. The
last leg into bank 0's input pins took four BUFx2 and BUFx3 at 77 to 82 ps a stage,
and the scan chains out of the upper row ran 546 um along the spine to the middle
channel::

    u_bank7/scan_out[3] (mmc_bank)            414.9  212.8
    rebuffer3043/Y (BUFx12f_ASAP7_75t_L)       28.3  241.1
    ... six more repeaters ...
    rebuffer18986/Y (BUFx12f_ASAP7_75t_L)      56.2  553.2
    scan_out[15] (out)                         48.6  601.8
                                                    -131.8   slack (VIOLATED)

The estimates now take M6 and M7 (11.9 and 12.5 ohm/um), where the plan puts the long
nets, repair_design buffers every net at least every 150 um, and BUFx2, BUFx3 and
BUFx4 are kept out of setup repair. The bank chains' scan pins moved to the south edge
right under each column's scan pins, on M7 between two supply straps, so a chain
crosses the bottom-row bank on M7 (about 120 um in and 220 um out). Every switching
port got a buffer, beside the bank pin where a port only meets a bank. The placed top
then met by 73.0 ps (top-11), and a trial global route kept 19.4 ps with no gcell edge
short of tracks. The long nets did go up: on that route M6 carried 34% of its
capacity and M4 30%. The stale exception for the room hint, which matched nothing,
was taken out of the floorplan.

Clock trees
-----------

The tree builder builds the register trees of clk and axi_clk in one call from their
south pins (max skew 30 ps, slew 55 ps), with the banks' clock pins off the net. The
banks get a trunk of their own, an H along the spine from where the clock enters it:
root, centre, a buffer for each half, one for each column, and a tap beside each
bank's clock pin, all BUFx12f and BUFx16f. The banks' inner latency is read from
their views (min and max clock-tree path at the tap's slew, 182 ps at SS and 111 ps
at FF), and delay stages would go in front of the earlier side. None were needed: the
tree builder held the register tree back by up to 185 ps for hold (CTS-0957), and the
two sides came out 2 ps apart at SS. The AXI tree took seven BUFx2 stages to meet the
core registers. On the extracted wires it was still 27.2 ps late, since placement
estimates read the long core tree slow, so the route stage takes one stage back out
(9.7 ps left) and repairs hold on the extracted wires.

===========================================  ==============  ==============
clock arrival, extracted                      SS              FF
===========================================  ==============  ==============
top registers, mean                           426.4 ps        255.8 ps
top registers, earliest to latest             403.9-449.9     240.9-272.8
bank clock pins (trunk)                       252.4-256.3     162.3-165.9
banks' inner registers, mean (views)          433.8 ps        271.9 ps
AXI registers, mean                           435.9 ps        250.4 ps
clock slew at register pins, worst            68.1 ps         46.9 ps
===========================================  ==============  ==============

The clock slew at TT is 53.1 ps, against sign-off's 60 ps.

Routing and fill
----------------

A design repair on the global routes buffered 13,623 nets that run into or near the
banks, for edges that no limit asks for, and the setup repair behind it started at
-547.9 ps. The global stage now repairs timing alone and counts the routes' slew,
load and fanout (no pin over a limit). Global routing leaves no gcell edge short of
tracks. 88 edges run one track over the capacity less the quarter held back for
detailed routing, all with free tracks, and the tightest spot is 108% of what detailed
routing can fill. Detailed routing ends with no violation, and no antenna rule
applies on ASAP7.

The spine's rows are 13% cells, and fillers of one and two sites took 2.0 million
instances. Decap cells now fill most of it, 280,757 instances in all, and a check by
the router after fill finds no marker. The GDS is written with each bank as an empty
cell and the bank's own GDS merged into it by KLayout, taking the kit's cells and vias
from the top where both hold them, after a check that each is drawn alike. The merge
was seen to refuse a level without an empty bank cell and a bank GDS with one altered
cell.

=====================  ===========  ===========  ===========  ===========  ===========
figure                 placed       tree         global       routed       final
=====================  ===========  ===========  ===========  ===========  ===========
SS setup WNS           +84.5 ps     +40.8 ps     -39.8 ps     +13.3 ps     +12.9 ps
SS setup TNS           0            0            -1.51 ns     0            0
SS hold WNS            +16.4 ps     +19.1 ps     +27.3 ps     +19.5 ps     +19.4 ps
FF hold WNS            not read     +9.9 ps      +10.1 ps     +8.9 ps      +9.0 ps
WNS at 960 MHz         +117.4 ps    +69.9 ps     +0.6 ps      not read     +36.6 ps
hold buffers added                  3,462        5,948        309
cell area              8,260 um2    8,064 um2    8,520 um2    8,544 um2
instances              52,775       52,923       58,310       58,618       280,757
router violations                                             0            0
=====================  ===========  ===========  ===========  ===========  ===========

Parasitics are placement estimates up to the tree, global routes at the global stage,
and extraction after routing. Instances count taps and the eight banks, and at the
final stage the fill. Most hold buffers go on scan hops and port paths, for the 10 ps
kept in hand at the tree and global stages and 8 ps after routing.

Flat timing
-----------

``make top-flat`` times the routed top with each bank's own routed netlist and
parasitics (``read_spef -path`` for every instance) in OpenSTA, one session for each
mode and corner, and reads the crossbar's forward path and grant loop.

=====================================  ==========  ==========
flat timing                            SS          FF
=====================================  ==========  ==========
func setup WNS, 1000 ps                +6.6 ps     +218.7 ps
func setup WNS, 960 MHz                +30.4 ps    +238.2 ps
func hold WNS                          +19.3 ps    +8.9 ps
shift setup WNS                        +4121.6 ps  +4409.2 ps
shift hold WNS                         +19.3 ps    +9.7 ps
crossbar forward path, setup           +34.2 ps    +442.7 ps
grant loop, setup                      +24.3 ps    +422.1 ps
=====================================  ==========  ==========

No TNS is left in any of them. The worst forward path runs from source 6's offer
register (upper row, third column) into bank 1's input register, and the worst grant
loop from source 2's request register through destination 2's arbiter to source 5's
offer register. Against the plan's budget:

======================================  ========  ========  ========  ========
item, ps                                forward   plan      grant     plan
======================================  ========  ========  ========  ========
clock to output (SDFHx1)                71.8      66        75.8      66
request wire                            106.2     234       44.0      234
arbiter                                 192.1     120       365.5     120
select fan-out and 96-bit mux           268.4     120
wire on to the bank pin                 55.4
into the destination register           156.7     40
grant wire back and fan-out                                 227.3     234
holding-register select                                     111.4     60
hold buffers before the register                            72.3
setup                                   25.5      20        13.3      20
uncertainty                             30.0      30        30.0      30
clock skew and OCV, after CRPR          59.9      65        36.2      40
total                                   965.8     695       975.8     804
======================================  ========  ========  ========  ========

Wire comes in well under the plan, since the repeaters now run at about the planned
pace, but logic takes its place. The arbiter and mux take 460 ps where the plan has
240, and in the forward path 157 ps go from the bank's pin to its input register: a
port buffer and three hold buffers, which the bank adds because its constraints give
an input 0 ps at the earliest. The flops at both ends are SDFHx1, not the SDFHx4 of the
plan. The grant loop's last 72 ps are two hold buffers before an offer register. Both
paths meet 1000 ps, so nothing here asks for a change of RTL, but the 4% ECO margin
at 1.0 GHz rests on these few tens of ps.

Sign-off
--------

A whole run (``signoff run signoff/mmc.toml --record``, eight jobs, 41 minutes, most of
it drc) ends in SIGNOFF FAIL: 26 checks pass, and structure, ir and drc fail. Timing
passes in both modes at every corner, and so do routing, lvs, clocks, electrical,
power, gate simulation, equivalence, levels and goals::

    PASS  slack        42 of 42 items passed, 263 s
    PASS  clocks       16 of 16 items passed, 777 s
    FAIL  structure    6 of 7 items passed, 29 s
            fail constant_output: 2 constant outputs not listed under [[allow]] what = "constant_output": axil_bresp[0], axil_rresp[0]
    FAIL  ir           0 of 2 items passed, 825 s
            fail drop/VDD: 8.0021 % (at most 2), 56 mV at u_bank0 (85.05, 62.37)
            fail drop/VSS: 11.203 % (at most 2), 78.4 mV at u_bank2 (423.738, 62.37)
    FAIL  drc          3 of 4 items passed, 2445 s
            fail rule/M4.W.3: 20091 of 'M4 vertical width may not be an even integer multiple of its minimum width' ...

=================================  ==================
sign-off figure                    value
=================================  ==================
setup slack, func SS, 960 MHz      +40.7 ps
hold slack, func FF                +9.2 ps
clock latency, skew, slew (TT)     441 ps, 43.2 ps, 50.2 ps
port skew                          20.3 ps
power (eight banks 496 mW)         515.1 mW
static drop, VDD and VSS           8.0%, 11.2%
DRC markers, router markers        20,091, 0
placed cells                       53,109
=================================  ==================

The constant outputs are the low bits of the AXI responses, which only ever carry OKAY
or SLVERR. All 20,091 DRC markers lie inside the banks' SRAM footprints, on the M4
enclosures (0.216 x 0.096 um) of the bank's M4-M5 grid vias onto the SRAM supply bars.
The SRAMs' layouts are empty, so these enclosures stand alone, and the bank's own run
reads none of them.

The drop is set by how each bank draws its 62 mW: the current enters at the middle of
each of the bank's M6 supply straps, 3.7 to 7.1 um from the nearest M7 strap of the
top's grid (10.8 um pitch), and the largest currents (up to 5 mA on M6, 15 mA on M9)
run on straps of 0.544 um at about 0.7 ohm/um. With a feed point on every M9 strap
every 21.6 um the drop was still 6.3% and 6.0% (a run of power and ir alone), so the
grid over the banks must change: M7 straps of both rails over the middle of every
bank, and M7 and M8 at a finer pitch there. The three items stand in the open list
with their figures.

What was not checked
--------------------

The bank's layout changed during this work, and the top was rebuilt on the bank-9
views, netlist, parasitics and GDS, on which the bank's own whole run passes. The
netlist that sign-off compared was synthesized again from the same RTL after the
layout had started (28,166 cells against the layout's 27,837), and the equivalence of
the final netlist with it passes. The flat runs take the fast corner's cell
views with the banks' single extraction, as the bank's own flow does.

Crossbar margin after closure
-----------------------------

The crossbar's two paths at SS against 1000 ps, flat through the banks, before and after
the closure of the base and the 1.0 GHz ECO (``make top-flat``, ``make top-flat-1g``):

=============================  ==============  ================  =================
path                           top-12          base, 40390fd     1.0 GHz revision
=============================  ==============  ================  =================
crossbar forward path          +34.2 ps        +36.2 ps          +36.1 ps
grant loop                     +24.3 ps        +23.1 ps          +35.6 ps
=============================  ==============  ================  =================

The grant loop gained 12.5 ps from the ECO's SLVT swaps on its gates (``runs/eco.rst``).
The forward path still spends about 157 ps from the bank's pin to its input register, on
a port buffer and three hold buffers, because the bank's constraints give every input an
earliest arrival of 0 ps. This record said that the specification's limits held that
arrival to 0% of the period. They don't: the bank's limits in the specification carry no
port entry, since a partition's port budgets are the project's own, and the 0.0 was the
first value of ``input_pct`` in the bank's own port entry. We did not change the end flops,
since the paths meet 1.0 GHz flat with 36 ps to spare. Release 1.1 derives the bank's
earliest arrivals from flat hold at FF (``runs/hold-recovery.rst``).
