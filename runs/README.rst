Layout runs
===========

Each row of ``runs.csv`` is one pass of the layout flow through placement
(``make bank-placed`` or ``make top-placed``) at eight threads, on the netlist that
synthesis gave at the time. Timing is read at the slow corner with ideal clocks and
placement parasitics, against the signed-off constraints at the flow's period of
1000 ps. The last figure counts the endpoints with less than 42 ps of slack at
960 MHz. Hold is read before any hold repair, which comes with the clock tree.
Overflow is that of a trial global route of the placed database. No detailed route
has been run yet, so there is no DRC count.

.. csv-table::
   :file: runs.csv
   :header-rows: 1

The records below explain the runs that decided something.

* ``bank-standin.rst``: the bank's floorplan, grid and scan scripts, brought up on a
  netlist of our own before the RTL existed.
* ``bank-outline.rst``: how the bank's outline follows from its netlist and from the
  top's spine, and the first placements of the real bank.
* ``top-crossbar.rst``: the top's placement guides and the crossbar paths that set
  its slack.

The pictures show each level after its last placement stage: the bank
(``mmc_bank_placed.png``, SRAMs in green, the hatched strips kept at low density for
hold buffers) and the top (``mmc_placed.png``, with the boxes that hold each unit's
registers).
