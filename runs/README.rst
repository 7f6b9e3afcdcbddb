Layout runs
===========

Each row of ``runs.csv`` is one pass of the layout flow (at eight threads up to top-12, at
four since bank-10), on the netlist that synthesis gave at the time, against the signed-off
constraints at the flow's period of 1000 ps. The last figure counts the endpoints with less than 42 ps of
slack at 960 MHz.

Rows at the stage ``placed`` end at placement (``make bank-placed`` or ``make
top-placed``). Their timing is read at the slow corner with ideal clocks and placement
parasitics, and hold before any hold repair, which comes with the clock tree.
Overflow is that of a trial global route of the placed database, and there is no DRC
count.

Rows at the stage ``final`` come from a routed level (``make bank-final`` or ``make
top-final``). Their
timing is read on extracted parasitics with the clock tree in place, WNS at the slow
corner and hold at the fast one, overflow is that of the global route, and DRC is the
router's count.

.. csv-table::
   :file: runs.csv
   :header-rows: 1

Rows whose name starts with ``ir-`` are the sign-off command's power and drop checks alone
(``--only power,ir``) on a top with a trial grid, and their figures are in ``top-ir.rst``.

Rows whose name starts with ``eco-`` are rounds of the revisions' timing ECO: those of the
1.0 GHz revision (``make eco-top``) timed by the stage at 1000 ps, and those whose name holds
``1050`` (``make eco-top-1050``) timed in OpenROAD at 952.381 ps, setup at SS and hold at FF in
the functional mode; ``not read`` marks a figure that the stage does not report. A record
``eco-correlation.rst`` gives how the two readings differ from sign-off's.

The records below explain the runs that decided something.

* ``bank-standin.rst``: the bank's floorplan, grid and scan scripts, brought up on a
  netlist of our own before the RTL existed.
* ``bank-outline.rst``: how the bank's outline follows from its netlist and from the
  top's spine, and the first placements of the real bank.
* ``top-crossbar.rst``: the top's placement guides and the crossbar paths that set
  its slack.
* ``bank-route.rst``: the bank's clock tree, routing and first sign-off runs.
* ``top-routed.rst``: the top's repeaters and scan pins, its clock trees, routing,
  GDS, flat timing through the banks and first sign-off run.
* ``top-ir.rst``: the cause of the top's static drop into the banks, the grid over the
  banks and the chip's bump pads that closed it, and the bank's SRAM bar vias.
* ``eco.rst``: the timing ECO stage of the 1.0 GHz and 1,050 MHz revisions, their checks
  and their rounds, and flat timing of the revisions.
* ``hold-recovery.rst``: where release 1.0's hold buffers sat, the scan, port budget and
  delay cell fixes of release 1.1, and the counts before and after.
* ``eco-correlation.rst``: why the ECO stage read the 1.0 GHz top 12 ps kinder than
  sign-off, and the OpenROAD extraction and timing that the 1,050 MHz rounds read instead.
* ``change.rst``: the two-state option, added to release 1.2's three tops by a functional
  ECO on their routed databases, as it runs at commit 0925192.
* ``release-1.3.rst``: release 1.3's reset crossings, scan-shift assertions and throughput
  on every arrangement of spread streams, and its new layouts.

The pictures are drawn by the layout flow's picture targets, the bank's from release 1.1's
layouts (the clean build at 5cda9d2, which the build at d09588e repeated and whose bank
release 1.3 keeps) and the top's from release 1.3's (the build at c7df657). They show each
level after its last placement stage: the bank
(``mmc_bank_placed.png``, SRAMs in green, the hatched strips kept at low density for
hold buffers) and the top (``mmc_placed.png``, the spine's cells between the eight
banks). ``mmc_bank_routed.png`` shows the routed bank on M3, M4 and M6, and
``mmc_routed.png`` the routed top on M6 and M7, with the scan wires of the bank chains
crossing the bottom row.

``mmc_1050_changes.png`` and ``mmc_bank_1050_changes.png`` map the instances that the ECO
rounds changed since the base in the 1,050 MHz revision's levels (red: taken out, at their
place in the base; blue: Vt swaps), over the die with the banks or SRAMs outlined and every
logic cell as a grey dot. ``make eco-1050-maps`` draws them (``flow/eco/change_map.py``):
``mmc_1050_changes.png`` from release 1.3's rounds on the build at c7df657, and
``mmc_bank_1050_changes.png`` from the working checkout at d0848fd, whose bank layouts
release 1.3 keeps.

``mmc_two_state.png``, ``mmc_1g_two_state.png`` and ``mmc_1050_two_state.png`` map the 56
cells that the two-state functional ECO adds to each of release 1.2's tops (magenta), against
the top as released. ``make change-maps`` draws them at commit 0925192, from the changed tops
of the working checkout at 9653743.
