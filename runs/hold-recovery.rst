Hold recovery for release 1.1
=============================

Release 1.0 placed about one cell in seven as a hold buffer: 4,170 in each bank and 5,626 at
the top, all chains of BUFx2 and BUFx4 that toggle with the nets they delay. This record
reads where they sat and why, and follows the three fixes through a rebuild of both levels
with the RTL frozen at 5e64ada and the outline, pins, macros and floorplan of release 1.0.
The layout runs are bank-11 and top-14 in ``runs.csv``, built in a clean clone at 5cda9d2.
Hold buffers are counted with ``make hold-buffers`` (every cell that a hold repair inserted,
once, by the pins that its chain ends on). Its counts of release 1.0 match the ones read by
name, within the odd chain that ends on both a port buffer and logic.

Scan hops
---------

At FF in the shift mode, 2,523 of the bank's scan hops carried hold buffers. Two of the
closest, read on the routed bank of release 1.0::

    u_tracker.tag_value[13] -> u_tracker.g_entry[15].line_tag[19]/SI, no buffer
      launch  clkbuf_leaf_82_clk                      104.6 ps
      capture u_tracker.g_entry[15].u_gate.u_icg,
              clkbuf_leaf_1__09610_                   122.6 ps
      clock to QN 37.9, hold 7.9, uncertainty 8.0, CRPR 3.1      slack +7.2 ps

    u_lookup.extract_access[48] -> u_tracker.g_entry[6].line_tag[8]/SI, one BUFx2 (14.7 ps)
      launch  clkbuf_leaf_82_clk                      103.8 ps
      capture u_tracker.g_entry[6].u_gate.u_icg,
              clkbuf_leaf_3__09601_                   129.1 ps      slack +11.7 ps

Stitching by location joins neighbours, and neighbours often hang on different leaves, many
of them behind a tracker entry's clock gate, whose leaves come 18 to 25 ps later. Without
their buffers 2,306 of the 2,523 hops would still have met hold (the flow pads to 10 ps
against placement wires), and 217 would have missed by up to 14 ps. Two flops on one leaf,
by contrast, see almost no skew, and the flop's own clock-to-output of about 37 ps covers
its hold and the uncertainty with some 19 ps to spare.

The fix stitches the chains again once the tree stands (``restitch_by_clock_leaf`` in
``flow/lib/scan.tcl``, called from both levels' clock-tree stage). Leaves are taken in a
serpentine over 20 um bands by their centres, each leaf's flops by nearest neighbour, and
the chains keep their count, equal lengths, ports and the first and last flops that
stitching by location put beside their ports. A first try without that last rule left the
top's chain 18 ending 580 ps of wire from scan_out[18], which missed setup in the functional
mode by 135 ps. The bank's 8,874 flops lie on 476 leaves and the top's on 440 and 8. The scan
shift check passes on all 4 and 20 chains.

Bank port paths
---------------

After the scan fix, 1,344 of the bank's remaining hold buffers sat on input port paths
(fill_data 742, cfg_data 313, acc_in_data 271), because the bank's constraints gave every
input an earliest arrival of 0. The budgets now come from flat hold at FF (specification,
section Bank port budgets). ``make port-budgets`` on release 1.0 gave, for example, 72.3 ps
at the crossbar input (u_bank6/acc_in_data[80], 84.7 ps flat against 12.4 ps alone), and on
the rebuilt block every interface kept its budget and the 15 ps guard. The crossbar, response
and miss outputs read 0.2 to 21.8 ps worse flat than alone, and stay at 0: the top pads its
side of those paths from the bank's timing view.

Delay cells
-----------

The kit's delay cells HB1xp67 to HB4xp67 are barred with the other weak xp cells. At 10 ps
input slew and 1 fF (RVT) they compare with the buffers as follows.

============  ==========  =========  =========  ======
cell          area (um2)  FF (ps)    SS (ps)    SS/FF
============  ==========  =========  =========  ======
BUFx2         0.0729      14.0       26.3       1.88
BUFx4         0.1021      18.2       34.5       1.89
HB1xp67       0.0583      16.2       31.9       1.97
HB2xp67       0.0729      24.2       49.5       2.04
HB3xp67       0.0875      33.2       69.3       2.09
HB4xp67       0.1021      43.2       90.9       2.10
============  ==========  =========  =========  ======

An HB4xp67 gives three BUFx2 of FF delay on the footprint of one BUFx4, for about a tenth
more SS delay per ps of FF hold. Hold repair now takes them with 7 ps of setup kept at the
flow's 1000 ps (``flow/lib/hold.tcl``). On the bank, after the two fixes above, they took the
hold buffers from 963 to 761 in a trial, with setup at SS 25.0 ps against 27.3 ps.

The top's remaining buffers
---------------------------

By the driver at the head of each chain, the rebuilt top's 4,119 hold cells serve the banks'
outputs (1,665 cells), the top's own input ports, most of them behind their port buffers
(984: req0_data, req1_data, mem_fill_data), paths from the miss queues' and holding queues'
registers (353), and paths that start at the top's other registers, read at the gate that
drives the chain (1,117). The top's own ports keep the specification's earliest arrival of 0, so their buffers
stay. The banks' outputs are the largest class. The top's register trees and the banks'
trunk share only the clock port, so at FF the 5% derates on both clock paths, about 280 and
300 ps long, leave some 29 ps of pessimism on every path from a bank's output register into
the top. The banks' registers arrive 16.5 ps after the top's at FF, which gives some of it
back. Moving the top's capture registers of bank outputs onto a branch of the bank trunk
would remove that pessimism. It was not tried in this release, since the top is well inside
its target, and it is listed as open.

Before and after
----------------

Release 1.0 is the clean build at a10d201 and release 1.1 the clean clone at 5cda9d2 (layout
runs bank-11 and top-14).

==========================================  ==============  ==============
figure                                      release 1.0     release 1.1
==========================================  ==============  ==============
bank hold cells                             4,170           836
  on scan inputs                            2,615           173
  on flop D pins                            1,235           590
  on logic, outputs and SRAM pins           320             73
top hold cells                              5,626           4,119
  on scan inputs                            1,394           117
  on flop D pins                            3,048           3,291
  on logic, outputs and bank pins           1,184           711
block hold cells (8 x bank + top)           38,986          10,807
bank placed cells                           29,961          26,712
top placed cells                            49,428          48,660
block placed cells                          289,116         262,356
crossbar forward path, flat, 1000 ps (SS)   +36.2 ps        +66.1 ps
grant loop, flat, 1000 ps (SS)              +23.1 ps        +34.0 ps
flat setup at 960 MHz (SS), hold (FF)       +12.9, +7.2 ps  +37.8, +10.2 ps
flat setup at 1.0 GHz (SS), revision        +18.5 ps        +18.8 ps
==========================================  ==============  ==============

Placed cells leave out fill, decap and tap cells. The flat figures come from the own checks
flat-timing and flat-timing-1g in the same clone.
