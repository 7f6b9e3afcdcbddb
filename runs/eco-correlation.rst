The ECO stage's timing against sign-off's
=========================================

Release 1.1's top round read the top's worst 1.0 GHz path, from
``g_destination[7].u_port.descriptor_room`` into ``g_source[0].u_hold.offer_data[56]``, at
+33.2 ps, where sign-off read +21.4 ps. This record traces that gap and its removal, before
any round at 952.381 ps (design review, release 1.2 plan review, S4). Every reading below is
of release 1.1's 1.0 GHz final layouts (clean build at 5cda9d2, rounds at d09588e) against
sign-off's ``--release`` runs of ``mmc_1g`` and ``mmc_bank_1g`` at 370ff6d, whose facts
files (``timing/MODE/CORNER/sta.tsv``) list every endpoint's slack. The comparisons were
made by ``scripts/eco_correlation.py``: the 20 worst endpoints of each reading, joined, each
read by both and within 2 ps.

The path read twice
-------------------

Side by side, the worst path differs in two places (ps, SS, 1000 ps):

========================================  ===========  ========
point                                     stage        sign-off
========================================  ===========  ========
launch clock at ``descriptor_room/CLK``   464.8        468.9
``max_length26816/Y``, stage delay        46.3         55.2
``rebuffer30752/Y``, stage delay          43.7         50.1
data arrival at ``offer_data[56]/D``      1347.9       1364.6
capture clock, pessimism removed          406.1, 21.0  411.2, 21.4
slack                                     +33.2        +21.4
========================================  ===========  ========

The cells' own delays agree; the long nets between them are slower at sign-off, and so are
the clock nets. That points at the parasitics, not at derates, views or pessimism removal.

Causes, one at a time
---------------------

Each line is one reading of the func mode, setup at SS, against sign-off's; "widest" is the
largest gap among the joined worst endpoints of both (20 each).

=====================================================  ========================  ========================
reading                                                top, widest gap           bank, widest gap
=====================================================  ========================  ========================
A. the stage as released: its timer, its own SPEF      18.25 ps, 31 of 53 over   30.17 ps, 34 of 35 over
B. the stage's timer on sign-off's own SPEF            0.41 ps, 0 over           25.97 ps, every output
C. OpenROAD's timer on the stage extractor's SPEF,     not run                   15.33 ps, 26 of 28 over
   with the cut layers' resistance set
D. OpenROAD's extractor from the DEF with the cut      0.01 ps, 0 of 80 over     0.01 ps, 0 of 80 over
   resistances, OpenROAD's timer one corner a          (both modes, setup SS,    (both modes, setup SS,
   session                                             hold FF)                  hold FF)
=====================================================  ========================  ========================

What they show:

1. Extraction. The kit's technology LEF gives the cut layers no resistance. Sign-off sets
   them (17.2 ohm on V1 to V3, 11.8 on V4 and V5, 8.2 on V6 and V7, 6.3 on V8 and V9, the
   platform's via values) before it extracts; the stage's extraction left them at zero, so
   nets with many vias read fast. With sign-off's SPEF in place of its own (B), the stage's
   timer reads the top's 20 worst within 0.41 ps. The stage's extractor is not OpenROAD's
   either: with the cut resistances set (C) it still reads the bank up to 15.3 ps off, both
   kinder and harsher. OpenROAD's extractor, run from the level's DEF with the same rules
   and cut resistances, writes sign-off's SPEF again: the files differ only in the header's
   date line, for the bank and the top.
2. Port delays with a reference register. The bank's SDC counts its port budgets from the
   register nearest the mean clock arrival (``-reference_pin``). The stage's timer takes
   that register's early latency and removes pessimism against the launch; OpenROAD's timer
   takes its late latency. Every bank output read 25.9 ps harsher in the stage (B, all 20
   worst outputs within 0.1 ps of that offset); ``acc_out_bank[2]`` reads +45.6 ps in the
   stage and +71.5 ps in OpenROAD on the same SPEF, with the reference register's clock at
   1186.9 against 1220.9 ps. The top's worst endpoints are registers, so B shows it only at
   the bank.
3. Derates: the same SDC derates in both (0.95 and 1.05 on cells and nets, 0.90 and 1.10 on
   the SRAMs' typical-only view); the cell delays above agree. Bank views: the same files.
   Pessimism removal: on in both (21.0 and 21.4 ps on the path above). None of these moved a
   reading once 1 and 2 were out of it.
4. Clock gates: sign-off times registers behind a clock gate whose enable or test enable is
   held at 1, which the kit's views leave untimed through the gate's conditional clock arc.
   The corrected reading takes run-time copies of the kit's sequential views without that
   condition (``build/eco/liberty``).

The correction
--------------

The 1,050 MHz rounds take their parasitics from ``flow/eco/extract.tcl`` (OpenROAD's
extractor from the round's DEF, with the cut resistances) and their timing from
``flow/eco/reading.tcl`` (OpenROAD's timer, one mode and corner a session, from the round's
DEF and that SPEF). The round's own edits still run in the stage, which reads the same SPEF,
so that its choice of gates sees sign-off's wires; its reference-register reading differs
only on port paths, which at 952.381 ps lie 15 ps or more above the bank's worst register
paths.

The released layouts don't read it. The 1.0 GHz rounds run as before: ``ECO_EXTRACTION`` is
unset for them, so they extract and time in the stage and take the period's default of
1000 ps. Both levels' base and 1.0 GHz layouts were rebuilt in a working checkout with the
changed stage (``flow/eco/*.tcl`` as at 0d4bff1, from synthesis on), and their
``final.def``, ``final.spef`` and ``final.v`` have the same SHA-256 as release 1.1's, all
twelve files.

``make eco-correlation`` repeats reading D against the sign-off runs in ``build/signoff``
(``mmc_bank_1g`` and ``mmc_1g``), and ``make eco-correlation-case`` shows the comparison
refusing a reading 3 ps kinder than sign-off's at one endpoint.

Reading D, endpoint by endpoint
-------------------------------

Output of ``scripts/eco_correlation.py`` (stage, sign-off, gap, in ps), the top first:

.. literalinclude:: eco-correlation-d.txt
   :language: text

Reading A, the stage as released, func mode, setup at SS (top, then bank):

.. literalinclude:: eco-correlation-a.txt
   :language: text

On the 1,050 MHz rounds
-----------------------

The same comparison on the rounds' last readings at 952.381 ps (``reports/round2.*.txt`` of
the top and ``reports/round1.*.txt`` of the bank, a working checkout at d0848fd) against the
sign-off runs of ``mmc_1050`` and ``mmc_bank_1050`` with ``--record`` on those layouts: 80
endpoints at each level (setup at SS and hold at FF, both modes), widest gap 0.01 ps at each,
no fault. Sign-off reads the top's setup at +10.442 ps at SS, where the round read +10.44 ps.

On release 1.3's 1.0 GHz layouts
--------------------------------

``make eco-correlation`` on the build at c7df657 compared OpenROAD's reading of release 1.3's
1.0 GHz bank and top with their sign-off runs (``mmc_bank_1g`` with ``--release`` at 56da0db on
the same bank layout, ``mmc_1g`` with ``--record`` at c7df657): 80 endpoints at each level,
widest gap 0.01 ps at each, no fault. OpenROAD read the top's setup at +17.7 ps at SS, as
sign-off did, where the 1.0 GHz rounds' own stage read +23.1 ps.
