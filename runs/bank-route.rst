Bank clock tree, routing and first sign-off runs
================================================

The bank now runs from its placed database to GDS in four more stages, each of which
saves a database and a DEF: ``cts`` (clock tree, port buffers, repair), ``global``
(global route and repair on its estimates), ``routed`` (detailed route) and ``final``
(fill, extraction, GDS). The top's views are written from the final database, one
corner a session. Every stage runs on eight threads, and the whole chain from the
floorplan takes about 80 s. The first three runs below use the netlist synthesized
before the reset change (22,745 cells, 8,873 flops), the later ones the netlist with it.

Clock tree
----------

The SRAM clock pins are taken off the clock net before the tree is built, since the
tree builder would give the SRAMs a tree of their own. Afterwards each SRAM gets a
buffer of the same size as the nearest ungated leaf buffer, driven from that buffer's
input, so the SRAMs are clocked with the registers. The tree uses LVT buffers, clock
wires are estimated on M5 and the skew is bounded at 30 ps. The tree reaches the
registers after 194.5 to 225.9 ps at SS (31.5 ps of skew), through 4 to 6 of its 622 buffers
and 30.9 mm of wire, and its slowest edge at a register is 54.9 ps.

Once the tree stands, the constraints are read again with ``clock_tree_built`` set,
so that the port budgets count from the mean arrival. Two things then broke the
port aims of placement (60 ps in, 80 ps out). The derates between the mean register
and a port register cost about 35 ps at SS, and every input needs about 40 ps of hold
buffers, because its minimum delay outside is 0. With the aims in force, hold repair
took back 472 of its fixes and left the inputs 39 ps short of hold. The aims now grow
to 120 ps after the tree, and hold is repaired against the signed-off budgets alone.

Routing
-------

The first detailed route stopped at once, because none of the 1,068 data SRAM pins
had an access point. The data SRAMs stood at y = 0.54 um, and their M4 pins reach tracks
only when the macro's y is a multiple of 0.048 um. They now stand at 0.576 um. The
next route left two spacing markers on M4 between the stacked tag SRAMs, whose M4
obstructions cover the whole macro and stood 0.032 um apart. The wide-metal rule
asks for 0.072 um, which the stack now keeps. After that the router finished with no
violation in seven seconds.

Global route ends with no overflow against the real tracks. Six gcell edges exceed the
capacity less the quarter that is held back for the detailed router, by one track
each, and the tightest spot (84.4, 71.8 um, beside the east tag SRAMs) is at 98%.
ASAP7's technology LEF has no antenna rules and the kit no diode cell, so
``check_antennas`` finds nothing at either route and nothing is repaired.

First sign-off run
------------------

The first whole run (``signoff run signoff/mmc_bank.toml``, 10.5 minutes on eight
cores) ended ``SIGNOFF FAIL`` with 17 checks passed: setup +58.8 ps at SS, hold
+5.6 ps at FF, clock skew 31.2 ps, clock slew 44.8 ps at TT, no DRC or router marker.
It failed in four places that the layout caused::

  FAIL  lvs          fail wells: 318 n-wells reach no tap (fill every row): 79.866,71.55 um, ...
  FAIL  electrical   fail port_buffers: 6 ports meet logic with no buffer or pad between: acc_in_valid, cfg_flush, ...
  FAIL  parasitics   fail SS: 8 of 30168 loaded nets have no or partial parasitics (unrouted or open?): scan_out[0]_chain, ...
  ERROR power        error run: the parasitics do not fit the layout (instance scan_out\[0\]_buffer:Y not found)

The strips in front of the SRAM pins, kept at 30% density for hold buffers, are
placement blockages, and the filler leaves them empty. That cuts each row in the
channel between the data SRAMs of a pair (and 41 rows of the middle channel) into a
piece with no tap. The blockages are now removed before the fill. Sign-off wants a buffer or an inverter between every
switching port and the logic, and the bank's input registers sit right at the pins.
Every port that meets logic now gets a BUFx4, kept from repair by ``set_dont_touch``
(534 ports). The scan-out buffers carried the port's brackets in their names, which the
SPEF name map escapes, so the timer read their pins back unannotated and power could
not find them. They are renamed in the clock tree stage.

The first port-buffer version moved each port onto a new net and left the port's name
on the inner net. The written netlist then tied each buffer's input to its output
(61 loops, 534 fighting drivers in ``structure``, 61 outputs different in ``equiv``).
The port's net now keeps the port's name.

Second run
----------

Only the groups that the layout touches ran again (``--only
logic,layout,timing,decks,gatesim``, 10.4 minutes). Wells, port buffers, parasitics,
power and IR drop now pass::

  PASS  electrical   13 of 13 items passed
  PASS  lvs          7 of 7 items passed
  PASS  power        3 of 3 items passed
  PASS  ir           2 of 2 items passed

``rtl`` failed because the reset change (``Resets assert with their pins``) was
committed while the layout was built, and its RTL no longer matches this netlist::

  FAIL  rtl          fail sync/rst_n: the design's JSON says "sync": true, but rst_n resets registers only asynchronously
                     fail resets: 1 of 8873 registers' resets and sets differ from the RTL: reset_pin

The same check on the RTL that the netlist was synthesized from (``--only rtl`` on
the commit before the reset change) passes, with 1 of 27,577 compare points left to
20,000 random cycles (``acc_in_free_entry[0]``). ``gatesim`` is open on
``test=core_reset`` as on the RTL.

Third run
---------

A whole run on the same layout, after the testbench's reset windows were brought in
line with the specification (12.2 minutes), passed 21 checks with the second run's
figures. The bench now passes all three reset runs, and coverage, gate simulation
and mutants pass with it (two mutants survive, in the pool's ready logic and the
lookup's reset). What failed were only open items that no longer fail, and the two
open ones stayed::

  OPEN  rtl          fail resets: 1 of 8873 registers' resets and sets differ from the RTL: reset_pin
  OPEN  record       error run: runs/signoff.csv has no row for mmc_bank: run once with --record, and commit it
  SIGNOFF FAIL mmc_bank (not signed off): 21 passed; failed: bench, coverage, mutants, gatesim; open: rtl, record

Fourth run
----------

The reset change lays out once synthesis may use a flop with a clear for the reset
synchronizers, which the scan swap leaves off the chains: 22,488 cells and 8,874 flops,
of which 8,872 are on the four chains. The stage checks now name ``rst_n`` as an
asynchronous input and the two unread shadow-write bits as expected endpoints. The
checks look for the plural wording of the timer's list of inputs without a delay,
which the timer uses only for two ports or more, so the committed checks still stop
the bank's placement stage on its lone ``rst_n``. This layout was built with that
match corrected in a copy of the flow, which changes no cell. Global route then ends with
no edge over its derated capacity (94% at the tightest spot), and the tree reaches
the registers after 195.9 to 222.0 ps (26.0 ps of skew).

The whole run (12.5 minutes) passed 25 checks. It failed only on the open item of
``rtl``, which now passes, and left ``record`` open::

  FAIL  rtl          fail pending/*: nothing fails under the pending row mmc_bank:rtl: remove the row
  PASS  gatesim      20 of 20 items passed
  PASS  constrained  19 of 19 items passed
          note: timed by set_max_delay alone, with no port budget: rst_n
  SIGNOFF FAIL mmc_bank (not signed off): 25 passed; failed: rtl; open: record

The fifth run, on the same layout with the ``rtl`` row gone and ``--record``
(11.4 minutes), passed 26 checks, and wrote the figures to ``runs/signoff.csv``.
Only the open row of ``record`` failed, since the record now exists::

  FAIL  record       fail pending/*: nothing fails under the pending row mmc_bank:record: remove the row
  SIGNOFF FAIL mmc_bank (not signed off): 26 passed; failed: record

A sixth whole run on the same layout, with both rows gone (11.6 minutes), ended::

  SIGNOFF PASS mmc_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults

========================  =======================  =======================  =======================
figure (sign-off)         first run                second run               fourth run
========================  =======================  =======================  =======================
setup slack, SS, 960 MHz  +58.8 ps                 +54.0 ps                 +73.1 ps
setup slack, TT / FF      +130.1 / +166.7 ps       +128.9 / +165.6 ps       +143.2 / +176.5 ps
hold slack, SS / TT / FF  +26.7 / +16.8 / +5.6 ps  +26.2 / +15.8 / +7.0 ps  +26.8 / +17.1 / +8.7 ps
clock latency, SS mean    198 ps                   198 ps                   191 ps
clock skew                31.2 ps                  33.9 ps                  27.6 ps
clock slew at TT          44.8 ps                  41.2 ps                  36.0 ps
port register skew        12.6 ps                  17.4 ps                  13.1 ps
cell area                 5,347 um2                5,451 um2                5,405 um2
utilization               63.5%                    64.1%                    63.8%
DRC and router markers    0 and 0                  0 and 0                  0 and 0
power, IR drop            not run                  62.3 mW, 0.67%           62.0 mW, 0.67%
n-wells with no tap       318                      0                        0
ports with no buffer      6                        0                        0
========================  =======================  =======================  =======================

Not checked here
----------------

The SRAM timing rests on their typical-only views, so every path that touches them is
an estimate. Flat timing with the top has not been run on these layouts.
