Top placement and the crossbar paths
====================================

The top is placed on the bank's abstract and its slow-corner timing view. Its die
follows from the bank outline (``bank-outline.rst``): at bank-4 it is 678.132 x
339.066 um with channels of 9.612 um and a spine of 100.710 um. Banks 0 to 3 stand in
the bottom row (R0) and banks 4 to 7 above them (MX). Requests and responses enter on
the west edge and the memory fabric on the east edge, on M4 and M6 within the spine.
AXI4-Lite, clocks, resets and scan come in from the south on M5 and M7, at the mouth
of the middle channel. The registers of each unit are held in a box where their data
enters or leaves, and the logic between them is left free.

Guides lost at the scan swap
----------------------------

The first run (top-1) met -315.8 ps, but the register positions showed that the boxes
held nothing: every source's holding queues had their mean x between 217 and 245 um,
near the middle of the die, not beside their banks. The scan swap replaces each flop
by a new instance, and the new one joined no region. The swap now moves each flop's
region to its twin. With the guides held (top-2) the worst slack fell to -422.5 ps,
and it showed what the guides are up against.

Bank ports
----------

The bank's output registers drove the top through weak flops and inverters, 173 to
215 ps from clock to pin, and its input registers sat up to 85 um from their pins,
because 30% of the period inside the bank let them drift towards the logic they feed.
The top's crossbar cycle counts on about 66 ps out and 40 ps in. The bank now holds
its port registers in a strip along the spine edge (median pin to register distance
from 8.3 to 4.8 um) and repairs its port paths against 80 ps out and 60 ps in, inside
the sign-off budget. Clock to ``acc_out_valid`` fell to 73 ps and the input setup
arcs from up to 126 ps to 37 to 88 ps. The top improved only to -396.5 ps (top-3),
because its worst path was a loop that starts and ends inside the top.

Loops across the spine
----------------------

The worst path of top-3 began at the room hint of destination 4 (a register beside
bank 4's input pins), went to a source on the far side to choose that source's offer,
and came back through destination 0's arbiter and mux to bank 0. The hint is read by
all ten sources, so we left it out of its box to be placed among its readers (top-4,
-253.7 ps). On the next netlists (top-5, -336.6 ps) two other paths crossed the die
twice: the miss stream's output queue at the east edge picks among queues that stood
beside each bank's miss pins and takes the winner's data back east in the same cycle
(-278.4 ps), and the response merge at the centre picks among queues beside the
response pins in the same way. A queue that a central pick empties now stands beside the pick, so that
the bank's pin reaches it by wire alone. The miss path went to +62.8 ps, and the top
to -265.0 ps and -124.7 ns (top-6).

==================================  ===========  ===========  ===========
figure                              top-2        top-5        top-6
==================================  ===========  ===========  ===========
WNS at 1000 ps                      -422.5 ps    -336.6 ps    -265.0 ps
TNS at 1000 ps                      -352.2 ns    -194.0 ns    -124.7 ns
endpoints under 42 ps at 960 MHz    1,381        1,280        1,088
hold, before repair                 not read     -1.2 ps      -2.3 ps
global route overflow               not run      0            0
==================================  ===========  ===========  ===========

A fourth try moved the last three gates in front of each bank's input pins (some
1,200 to 1,500 gates a destination, found back from the pins) into the destination's
box (top-8). The top fell to -659.4 ps: a source's offer then has to reach eight muxes
spread over the die on one net, where the placer had kept them near the middle of
their sources. We took it back.

==================================  ===========  ===========  ===========  ===========
figure                              top-6        top-7        top-8        top-9
==================================  ===========  ===========  ===========  ===========
WNS at 1000 ps                      -265.0 ps    -297.0 ps    -659.4 ps    -272.1 ps
TNS at 1000 ps                      -124.7 ns    -214.4 ns    -445.3 ns    -179.3 ns
WNS at 960 MHz                      -267.5 ps    -256.6 ps    -619.0 ps    -251.9 ps
endpoints under 42 ps at 960 MHz    1,088        1,015        1,052        1,016
hold, before repair                 -2.3 ps      -2.5 ps      +3.1 ps      -2.6 ps
global route overflow               0            not run      not run      0
==================================  ===========  ===========  ===========  ===========

What sets the slack now
-----------------------

Top-9 is a clean rebuild of both levels on the newest netlists. Of its 400 worst
endpoints, 254 run from a holding queue to a bank's ``acc_in_data`` and 123 from a
destination's registers to a bank's ``acc_in_data``. These are the crossbar's forward
path and grant loop that the plan budgets at 695 ps and 804 ps for 600 um. The worst,
from source 4's level-2 holding register (north-west) to bank 7 (north-east), takes
1,203 ps and misses by 272.1 ps: 53 ps from clock to output, 614 ps in 17 gates of the
offer, arbiter, select and mux, 523 ps in 10 repeaters over the die's width, and 40 ps
of setup at the bank. The plan allowed 240 ps for arbiter and mux and 234 ps for
600 um of repeated wire, so both run over, the logic by more.

In top-7 the worst path still began at a bank's output register, because a holding
queue offers an access that arrives from its bank in the same cycle. That adds the
bank's clock to pin (72 ps) and the first repeaters to the crossbar cycle, where the
plan starts it at a holding register beside the bank's pins. The worst such path,
from bank 4 to bank 0, missed by 297.0 ps: 72 ps from clock to the bank's pin, 547 ps
in 14 gates of the holding queue, arbiter and mux, 585 ps in 13 repeaters, and 49 ps of
setup at the bank.

Earlier netlists showed two more loops of this kind. The room hint, one register per
destination, was loaded from the destination's next credit state and read by every
source's choice of level, so that the loop crossed the die twice (-265.0 ps at
top-6). And a scan output of an upper bank reached the south pins through some 500 um
of wire, which the functional mode timed with 50% of the period outside (-159.5 ps,
10 ns in the shift mode).

What is not checked yet: the clock tree and hold repair, routing, the fast corner, and
flat timing through the banks. The bank's views come from its placed database with
ideal clocks, so the figures above are estimates until the bank has its tree.
