Timing ECO to 1.0 GHz
=====================

The 1.0 GHz revision is the routed base with a few cells changed, level by level. Its
levels are ``mmc_bank_1g`` and ``mmc_1g`` in ``signoff/``, with the base's limits at the
new periods and a ``[frozen]`` table that holds logic, ports, pins, outline and clock tree
against the base's final DEF. The base was synthesized, placed, clocked and repaired against
1000 ps from the start, so both levels met 1.0 GHz before any round, and the rounds below
buy margin on the thinnest paths rather than mend misses.

The stage
---------

``make eco-bank`` and ``make eco-top`` run the rounds in ``eco/mmc_bank/`` and ``eco/mmc/``
in their order. Round 1 starts from the base's ``final.odb`` and its own SPEF, and each later
round from the one before.

A round script first reads the worst paths at SS (setup) and FF (hold). It then makes its
changes by name with the procedures of ``flow/eco/changes.tcl`` (``resize``, ``swap_vt``,
``add_buffer``, ``remove_buffer``, ``move``), and ends with hold repair of the ends under
2 ps. The rounds so far take their names from the paths they read
(``gates_on_late_paths``): every gate of one flavour on a setup path at SS under the
round's slack, with registers, the clock tree and hold buffers left out. We chose that over a
typed list because the rebuilt base has other repair buffers (``remap7007`` is gone from it,
for example), and the change list still names every cell.

======  ========  ==============================================================
level   round     changes
======  ========  ==============================================================
bank    1         LVT for the RVT gates of setup paths under 45 ps
top     1         LVT for the RVT gates of setup paths under 20 ps
top     2         SLVT for the LVT gates of setup paths still under 15 ps
======  ========  ==============================================================

Clock nets and their cells, every register and the macros are set dont-touch before the
script runs, so neither the script nor the repair can reach the tree or the scan chains.
``flow/eco/round.tcl`` then legalizes only the changed cells, routes their nets again, stops
on any violation the router leaves, places the base's fill, extracts, and writes
``roundN.{odb,def,v,spef}`` with a change list, ``roundN.changes.txt``.

After each round three checks run, and any of them stops the stage:

* timing at 1000 ps in both modes, setup at SS and hold at FF. Hold under 0 fails every
  round, and setup under 0 fails the last one.
* ``scripts/eco_changes.py`` counts the instances changed against the base's DEF, each
  once, whether added, removed, resized, swapped in Vt or moved. Instances are all cells of
  the level except fill, decap and tap cells, which every round places again. The SRAMs count,
  and so do the eight banks at the top. The total since the base may not pass 4%, no
  clock-tree cell, register or macro may change, and SLVT must stay within 25% of the cells.
* A proof that the round's netlist equals the base's ``final.v``, register by register and
  with scan as it stands (``tools/README.rst``).

The last round becomes ``final.{odb,def,v,spef}`` in ``build/layout/mmc_bank_1g`` and
``build/layout/mmc_1g``, and the GDS is written by the base's scripts. The bank's Liberty
views (SS, TT and FF, a session each), LEF, netlist and SPEF follow in ``views/``, and the
top's rounds are timed with them.

Each check refuses its own bad input in ``tests/cases/``, and ``make eco-bank`` runs all
three every time:

======================================  ===========================================  =========================
case                                    bad input                                    result (run ``eco-bank-1``)
======================================  ===========================================  =========================
``eco_changes_inverters_resized.sed``   every RVT INVx1 of the round's DEF resized   2,756 of 29,419, over 4%
``eco_equiv_gate_swapped.sed``          the round's first AND2 turned into an OR2    not equivalent
``eco_hold_buffers_removed.tcl``        hold buffers of the worst hold paths out     hold -1.7 ps at FF
======================================  ===========================================  =========================

Rounds on the signed-off base
-----------------------------

These are the rounds of the revision, run by ``make eco-top`` on the base that sign-off
passed (the bank of run ``mmc_bank`` at 4423219 and the top of commit 40390fd). Timing is the
stage's own, on its extraction at 1000 ps, with the top timed on the revision's bank views.

The bank met 1.0 GHz before any round, and round 1 found one gate under 45 ps on its worst
paths (``rebuffer2670``, on an input port path through hold buffers), which went to LVT. The
top's base read -0.8 ps. Round 1 put LVT on the 11 RVT gates of its paths under 20 ps
(+9.3 ps), and round 2 SLVT on the 32 LVT gates of the paths still under 15 ps, among them
the request port's path into ``u_request0.head_fresh`` and the grant loop (+23.6 ps).

Round 3 answers flat timing, which the stage's own timing does not see. Flat timing
through the banks counts the port budgets from the mean arrival over all registers of the
block, which at SS lies some 20 ps earlier than the top's own registers, and read
``mem_req_valid`` 5.9 ps short at 1000 ps. Its path runs from the core reset synchronizer
over five LVT gates and the hold buffers that the base's route stage adds at the outputs for
flat timing at FF. Those five gates went to SLVT, and hold at the outputs was repaired again
to the base's margin, which needed no buffer.

==========  =====  ==============  ===============  ============  ============  =======  ==========  ==========
level       round  func setup SS   shift setup SS   func hold FF  shift hold    changed  cumulative  equivalent
                   WNS / TNS (ps)  WNS / TNS (ps)   WNS / TNS     FF WNS / TNS
==========  =====  ==============  ===============  ============  ============  =======  ==========  ==========
mmc_bank    base   38.4 / 0.0      4468.4 / 0.0     7.2 / 0.0     7.2 / 0.0                          (frozen)
mmc_bank    1      38.4 / 0.0      4468.4 / 0.0     7.2 / 0.0     7.2 / 0.0     1        1 (0.00%)   yes
mmc         base   -0.8 / -0.8     4117.3 / 0.0     8.8 / 0.0     8.8 / 0.0                          (frozen)
mmc         1      9.3 / 0.0       4117.1 / 0.0     8.8 / 0.0     8.8 / 0.0     11       11 (0.02%)  yes
mmc         2      23.6 / 0.0      4117.1 / 0.0     8.8 / 0.0     8.8 / 0.0     32       42 (0.08%)  yes
mmc         3      23.6 / 0.0      4117.1 / 0.0     8.8 / 0.0     8.8 / 0.0     5        47 (0.10%)  yes
==========  =====  ==============  ===============  ============  ============  =======  ==========  ==========

The base rows are the flow's final reports of the base. The limits are 1,198 of 29,961
instances in the bank and 1,977 of 49,428 at the top. SLVT holds 37 of the top's cells
(0.07%) and none of the bank's. Each proof is the equivalence checker's verdict EQUIVALENT
on the round's netlist against the base's ``final.v``.

Flat timing of each revision (``make top-flat`` and ``make top-flat-1g``, both levels'
netlists and parasitics, functional mode at 1000 ps):

=====================================  ==============  ==============  ==============
flat timing                            base, SS        1.0 GHz, SS     1.0 GHz, FF
=====================================  ==============  ==============  ==============
func setup WNS                         -6.7 ps         +18.5 ps        +210.1 ps
func setup WNS at 960 MHz              +12.9 ps
func hold WNS                          +28.9 ps        +28.9 ps        +7.2 ps
shift setup WNS                        +4117.3 ps      +4117.2 ps      +4411.1 ps
shift hold WNS                         +28.9 ps        +28.9 ps        +7.2 ps
crossbar forward path, setup           +36.2 ps        +36.1 ps        +443.5 ps
grant loop, setup                      +23.1 ps        +35.6 ps        +415.3 ps
=====================================  ==============  ==============  ==============

The base's hold at FF is +7.2 ps in both modes.

Sign-off of the revision
------------------------

Both levels of the revision pass whole sign-off runs at 1.0 GHz (``runs/signoff.rst``):
``mmc_bank_1g`` with 29 checks (setup +39.9 ps at SS, hold +7.4 ps at FF, 63.3 mW, drop
0.74%) and ``mmc_1g`` with 30 checks on the revision's bank views (setup +6.7 ps at SS,
hold +7.7 ps at FF, 527.4 mW, drop 1.61% and 1.37%). The frozen check finds no change to
logic, ports, pins, pin order, outline or clock tree against the base in either.

Rounds on the development copy
------------------------------

The figures below come from a copy of the base (``bank-9`` and ``top-12``) taken before the
base was rebuilt with the grid and SRAM-grid via fixes. Runs ``eco-bank-1``, ``eco-top-1``
and ``eco-top-2`` were made by ``make eco-top`` with ``ECO_BANK_BASE`` and ``ECO_TOP_BASE``
pointed at the copy, and run ``eco-base`` timed the copy itself with the stage's timing
script. The timing is the flow's own, on its extraction at 1000 ps, and the top is timed with
the revision's bank views.

Bank round 1 swapped the RVT gates of the two worst paths to LVT: eight on the path from the
lookup's extract slot into the pool's ready bits, and seven from the pool's ready bits into
the input stage. The bank met 1.0 GHz without it, so its purpose here is to prove the stage on
a small change. Top round 1 took the request port 1 path into ``u_request1.head_fresh``
(13.3 ps) and the AXI4-Lite reset synchronizer's paths into the slots' held data (18.2 ps).
Top round 2 found no path under 15 ps and changed nothing. No end fell under the hold margin,
so no round added a hold buffer.

==========  =====  ==============  ===============  ============  ============  =======  ==========  ==========  ==============
level       round  func setup SS   shift setup SS   func hold FF  shift hold    changed  cumulative  equivalent  run
                   WNS / TNS (ps)  WNS / TNS (ps)   WNS / TNS     FF WNS / TNS
==========  =====  ==============  ===============  ============  ============  =======  ==========  ==========  ==============
mmc_bank    base   40.0 / 0.0      4474.8 / 0.0     8.9 / 0.0     8.9 / 0.0                          (frozen)    ``eco-base``
mmc_bank    1      44.8 / 0.0      4474.8 / 0.0     8.9 / 0.0     8.9 / 0.0     15       15 (0.05%)  yes         ``eco-bank-1``
mmc         base   13.3 / 0.0      4121.5 / 0.0     9.0 / 0.0     9.0 / 0.0                          (frozen)    ``eco-base``
mmc         1      22.3 / 0.0      4121.5 / 0.0     9.0 / 0.0     9.0 / 0.0     9        9 (0.02%)   yes         ``eco-top-1``
mmc         2      22.3 / 0.0      4121.5 / 0.0     9.0 / 0.0     9.0 / 0.0     0        9 (0.02%)   yes         ``eco-top-2``
==========  =====  ==============  ===============  ============  ============  =======  ==========  ==========  ==============

The limits are 1,177 of 29,419 instances in the bank and 2,125 of 53,117 at the top. At
960 MHz the top's worst setup in the stage figures went from +36.6 to +52.4 ps, and no end
is left under 42 ps there.

Trial on the rebuilt base
-------------------------

The base was rebuilt while the stage was written, with other repair buffers and a top that
reads -0.6 ps at 1000 ps. A trial of ``make eco-top`` on a copy of it (runs
``eco-trial-base``, ``eco-trial-bank-1``, ``eco-trial-top-1`` and ``eco-trial-top-2``)
passed every check, and is what showed the need for top round 2. Round 1 of the top left
+9.4 ps on the request port 0 path into ``u_request0.head_fresh``, whose gates were LVT already
and whose six hold buffers stay, and round 2 took it to +23.7 ps. The bank's worst paths there
are input port paths through hold buffers, so its round swapped one gate (``rebuffer2670``).

==========  =====  ==============  ===============  ============  ============  =======  ==========  ==========  ====================
level       round  func setup SS   shift setup SS   func hold FF  shift hold    changed  cumulative  equivalent  run
                   WNS / TNS (ps)  WNS / TNS (ps)   WNS / TNS     FF WNS / TNS
==========  =====  ==============  ===============  ============  ============  =======  ==========  ==========  ====================
mmc_bank    base   38.4 / 0.0      4468.4 / 0.0     7.2 / 0.0     7.2 / 0.0                          (frozen)    ``eco-trial-base``
mmc_bank    1      38.4 / 0.0      4468.4 / 0.0     7.2 / 0.0     7.2 / 0.0     1        1 (0.00%)   yes         ``eco-trial-bank-1``
mmc         base   -0.6 / -0.6     4117.3 / 0.0     8.9 / 0.0     8.9 / 0.0                          (frozen)    ``eco-trial-base``
mmc         1      9.4 / 0.0       4117.2 / 0.0     8.9 / 0.0     8.9 / 0.0     11       11 (0.02%)  yes         ``eco-trial-top-1``
mmc         2      23.7 / 0.0      4117.2 / 0.0     8.9 / 0.0     8.9 / 0.0     32       42 (0.09%)  yes         ``eco-trial-top-2``
==========  =====  ==============  ===============  ============  ============  =======  ==========  ==========  ====================

Gate ``rebuffer100`` went to LVT in round 1 and to SLVT in round 2, so it counts once. SLVT
holds 32 of the top's 49,262 cells.

We also timed the trial's revision flat, with both levels' netlists and parasitics, by a copy
of ``flow/mmc/flat.tcl`` pointed at the trial's folders (run ``eco-trial-flat``, functional
mode at 1000 ps). Setup is +24.7 ps at SS, with +36.9 ps on the crossbar forward path and
+36.1 ps on the grant loop, and hold is +7.3 ps at FF.

Sign-off of the revision's bank on the development copy
-------------------------------------------------------

The sign-off command's slack check passes on the base bank at 1.0 GHz (run
``eco-bank-base``, ``--only slack``), with setup +55.6 ps at SS and hold +8.7 ps at FF. On
the bank of ``eco-bank-1`` every check that was run passes:

===================  ================================================  ===========================
run                  checks                                            result
===================  ================================================  ===========================
``eco-bank-final``   timing (8 checks), frozen, equiv, structure       setup +61.9 ps at SS, hold
                                                                       +8.7 ps at FF, both modes
``eco-bank-layout``  placement, routing, macros, grid (antenna N/A)    pass
``eco-bank-decks``   drc, lvs                                          pass
===================  ================================================  ===========================

The frozen check finds the same 15 cells resized and 52 nets with new wires.

Not run
-------

* Flat timing is not part of the stage's checks, which time the top on the bank's views.
  The own check flat-timing-1g times the revision flat once the rounds are done, and
  ``make signoff`` runs it.

Rounds on the base of release 1.1
---------------------------------

The rebuilt base (layout runs bank-11 and top-14, ``runs/hold-recovery.rst``) starts with
more setup slack at 1000 ps than release 1.0's, so the rounds ran again with the same rules
and changed less. The top's round 3 of release 1.0 named five gates of the old base's reset
path, which the rebuilt top names otherwise, and was dropped, since no path of the new top
asks for it (flat setup at 1.0 GHz +18.8 ps at SS).

=====  =====  ================  ==================  ========  =======  ==========
level  round  changes           setup SS WNS / TNS  hold FF   changed  cumulative
=====  =====  ================  ==================  ========  =======  ==========
bank   base                     +34.3 / 0.0 ps      +10.2 ps
bank   1      40 gates to LVT   +42.0 / 0.0 ps      +10.2 ps  40       40 (0.15%)
top    base                     +30.9 / 0.0 ps      +10.3 ps
top    1      5 gates to LVT    +30.9 / 0.0 ps      +10.3 ps  5        5 (0.01%)
top    2      none under 15 ps  +30.9 / 0.0 ps      +10.3 ps  0        5 (0.01%)
=====  =====  ================  ==================  ========  =======  ==========

Each round's netlist is proven equivalent to its base's, and the ECO case that takes out every
hold buffer of the bank now reads hold -18.1 ps at FF (the worst hold paths of the rebuilt bank
carry no buffer, so taking out those on the 200 worst paths, as before, left hold at +3.2 ps).


The top's first round had a limit of 20 ps, like release 1.0's, and met no path, so at
5cda9d2 the revision's top was the base's layout unchanged. Sign-off's frozen check refused
that (``frozen.start is the final layout itself``, ``runs/signoff.rst``). The round's own
timing reads the top about 12 ps kinder than sign-off does: the worst crossbar grant path, from
``g_destination[7].u_port.descriptor_room`` to ``g_source[0].u_hold.offer_data[56]``, reads
+33.2 ps in the round and +21.4 ps at sign-off, where the same path leads at 1.0 GHz. The round's
limit is now 40 ps (d09588e), which takes the paths that sign-off reads under about 28 ps. It
swaps 5 RVT gates (``eco/mmc/round1.changes.txt``) and leaves the round's worst path, which
carries only LVT gates, at +30.9 ps. Two hold delay cells (67 ps at SS) sit on that grant path,
which hold repair put ahead of the offer register's D pin. Flat timing at 1.0 GHz
stays at +18.8 ps setup and +10.2 ps hold.

The 1,050 MHz revision
======================

The third revision runs the block at 1,050 MHz, a period of 952.381 ps, on further rounds
from the 1.0 GHz revision's final layouts (the plan's section Release 1.2 plan). Its levels
are ``mmc_bank_1050`` and ``mmc_1050`` in ``signoff/``, with the project's limits written
from the specification's figures at 952.381 ps, and its rounds are in ``eco/mmc_bank_1050``
and ``eco/mmc_1050`` (``make eco-bank-1050``, ``make eco-top-1050``).

What differs from the 1.0 GHz stage
-----------------------------------

* The period comes from make: ``ECO_PERIOD_PS`` is 952.381 for these rounds and 1000 by
  default, and every timing line names it.
* Round 1 starts from the 1.0 GHz revision's ``final.odb``, with parasitics extracted
  afresh from its DEF (``start.spef``). The change count, the proof and the bad-input cases
  read the base's ``final.def`` and ``final.v``, so the count includes the 1.0 GHz changes
  (bank 40, top 5), and so does sign-off's ``[frozen]`` start.
* Parasitics come from OpenROAD's extractor (``flow/eco/extract.tcl``) and timing from
  OpenROAD's timer, one mode and corner a session, setup at SS and hold at FF
  (``flow/eco/reading.tcl``); ``runs/eco-correlation.rst`` gives why and how closely they
  read sign-off (0.01 ps on the 20 worst endpoints of both levels and modes). The round's
  own edits still run in the stage, on that SPEF.
* ``make eco-top-1050`` checks the 1.0 GHz top's ``final.def`` and ``final.spef`` by SHA-256
  before and after the new rounds.
* Bad inputs: ``eco-1050-changes-case`` writes the bank's final DEF with just enough more
  inverters resized that the changes are exactly 4% counted from the 1.0 GHz revision
  (1,068 of 26,712), and the count refuses it from the base (1,108, over 4%);
  ``eco-1050-hold-case`` takes out of the 1.0 GHz bank every hold cell that the timer's
  buffer removal will take, and the rounds' timing refuses it (hold -17.5 ps, TNS -352.5 ps
  at FF).

Paths at 952.381 ps before round 1
----------------------------------

Read from the 1.0 GHz final layouts as sign-off reads them:

* Bank: setup +13.7 ps at SS (func), its worst ends the tracker's sector flags, the
  lookup's extract word and the pool's ready flags; hold +10.3 ps at FF in both modes. No
  class misses, so the bank's round changes nothing.
* Top: setup -24.7 ps, TNS -547.6 ps at SS on 71 ends. 70 are the sources' ``offer_data``
  registers behind the crossbar grant loop (destination room flags and source offer state,
  through arbitration, into the offer data multiplexers); the other is
  ``u_translate1.offer_index[2]``, through the translator's adder (-3.6 ps). No request
  port, bank output or SRAM path misses. On most of the grant-loop paths one or two hold
  cells (HB1xp67, or BUFx2) stand right ahead of the register's data pin, 30 to 37 ps each
  at SS, while those ends keep 55 to 77 ps of hold at FF: on the worst path,
  ``hold42879`` and ``hold42806`` ahead of ``g_source[0].u_hold.offer_data[56]``, 26.1 ps at
  FF together, with hold +57.9 ps at FF.

Rounds
------

* Bank round 1: none.
* Top round 1 (``hold_cells_on_late_paths``): for each end under 10 ps at SS, the chain of
  hold cells right ahead of its data pin, each driving only the next, comes out where the
  end keeps at least 25 ps of hold at FF without it (the session leaves the scan enable
  free, so both modes count). 195 cells off 124 ends (``remove_hold_cell``, by hand, since
  the timer's buffer removal refuses a cell ahead of a held register).
* Top round 2: 11 hold cells further up the late paths (``remove_hold_cells_on_late_paths``,
  each judged on the worst hold at FF through it, less its own delay, after those taken
  before it), then the gates of the setup paths still under 10 ps at SS to SLVT (64 LVT
  gates; no RVT gate was left on them).

==========  =====  ==============  ===============  ============  ============  =======  ===========  ==========
level       round  func setup SS   shift setup SS   func hold FF  shift hold    changed  cumulative   equivalent
                   WNS / TNS (ps)  WNS / TNS (ps)   WNS (ps)      FF WNS (ps)            since base
==========  =====  ==============  ===============  ============  ============  =======  ===========  ==========
mmc_bank    start  13.7 / 0.0      4482.9 / 0.0     10.3          10.3                   40 (0.15%)
mmc_bank    1      13.7 / 0.0      4482.9 / 0.0     10.3          10.3          0        40 (0.15%)   yes
mmc         start  -24.7 / -547.6  4138.4 / 0.0     10.3          10.3                   5 (0.01%)
mmc         1      -15.8 / -42.9   4138.4 / 0.0     10.3          10.3          195      200 (0.41%)  yes
mmc         2      10.4 / 0.0      4138.4 / 0.0     10.3          10.3          75       275 (0.57%)  yes
==========  =====  ==============  ===============  ============  ============  =======  ===========  ==========

The limits are 1,068 of the bank's 26,712 instances and 1,946 of the top's 48,660. SLVT
holds 64 of the top's 48,454 cells after round 2 (0.1%) and none of the bank's. The top's
worst ends after round 2 are grant-loop ``offer_data`` registers at +10.4 to +11.6 ps. The
runs: a working checkout at d0848fd, whose base and 1.0 GHz layouts equal release 1.1's.

Where the changes lie, drawn by ``make eco-1050-maps`` (``flow/eco/change_map.py``, from the
base's and the revision's final DEF of the same working checkout): at the top the 206 hold
cells taken out stand at the spine's north and south edges, next to the bank pins, most of
them by the three western columns of banks, and the 69 swaps (64 to SLVT in round 2,
5 of the 1.0 GHz round) sit around the crossbar in the spine's centre. The bank's 40 are the
1.0 GHz round's swaps, in the lookup logic between the SRAM columns.

.. image:: mmc_1050_changes.png

.. image:: mmc_bank_1050_changes.png
