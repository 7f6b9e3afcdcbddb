Sign-off runs
=============

Short excerpts of the sign-off command's reports of each level, from the whole runs that
wrote ``runs/signoff.csv`` (``--record``). Each excerpt gives the verdict line and the
closest items. The full reports stay in ``build/signoff/LEVEL/report.json``.

Base, 960 MHz
-------------

Bank, run ``mmc_bank``, at 4423219 and again at caa2a84 with the same recorded figures,
since the bank's inputs did not change between them::

    SIGNOFF PASS mmc_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    setup/func/SS   0.051139 ns (at least 0), cfg_data[77] to config_desc_base[27]$_DFF_P_/D
    hold/func/FF    0.007409 ns (at least 0), u_tracker.tag_value[13]$_DFF_P_/QN to
                    u_tracker.g_entry[15].line_tag[19]$_DFF_P_/SI
    port_skew/func/SS/clk  0.020757 ns (at most 0.052084)
    slew/func/TT    41.043 ps (at most 60)
    power total     62.07 mW on the run test=workload, mode func, corner TT
    drop            0.72% (at most 1)
    drc             3 of 3 items passed; the deck ran on 39 of the die's 192 windows

Top, run ``mmc`` at 40390fd::

    SIGNOFF PASS mmc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    setup/func/SS   0.0243 ns (at least 0), g_destination[0].u_port.descriptor_room$_SDFF_PP1_/QN
                    to g_source[7].u_hold.offer_data[81]$_DFF_P_/D
    hold/func/FF    0.007704 ns (at least 0), u_translate1.admitted[42]$_DFF_P_/QN to
                    g_merge[2].u_queue.u_queue.g_entry[3].value[8]$_DFF_P_/SI
    port_skew/func/SS/clk  0.022451 ns (at most 0.052084)
    slew/func/TT    49.119 ps (at most 60)
    power total     516.8 mW on the run test=workload, mode func, corner TT
    drop/VDD        1.5784 % (at most 2), 11 mV at u_bank1 (254.394, 62.37)
    drop/VSS        1.3451 % (at most 2), 9.42 mV at u_bank0 (85.05, 62.37)
    drc             3 of 3 items passed, 3678 s; the deck ran on 463 of the die's 2312 windows
    levels          1 of 1 items passed
    mutants         survivor 25: u_bank3.u_reset_sync.stage[0] stuck at 1

Revision, 1.0 GHz
-----------------

Bank, run ``mmc_bank_1g`` at 2bc6bfd::

    SIGNOFF PASS mmc_bank_1g: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    setup/func/SS   0.039889 ns (at least 0), cfg_data[77] to config_desc_base[27]$_DFF_P_/D
    hold/func/FF    0.007409 ns (at least 0), u_tracker.tag_value[13]$_DFF_P_/QN to
                    u_tracker.g_entry[15].line_tag[19]$_DFF_P_/SI
    power total     63.29 mW, workload at 1.0 ns
    drop            0.74% (at most 1)
    frozen          logic, ports, pins, pin order, outline and clock tree against the base's DEF

Top, run ``mmc_1g`` at caa2a84, timed on the revision's bank views::

    SIGNOFF PASS mmc_1g: 30 passed; not applicable: antenna, rebuilt, faults, record
    setup/func/SS   0.006659 ns (at least 0), g_destination[4].u_port.state_room$_SDFF_PP1_/QN
                    to g_source[3].u_hold.offer_data[90]$_DFF_P_/D
    hold/func/FF    0.007692 ns (at least 0), u_translate1.admitted[42]$_DFF_P_/QN to
                    g_merge[2].u_queue.u_queue.g_entry[3].value[8]$_DFF_P_/SI
    power total     527.4 mW, workload at 1.0 ns
    drop/VDD        1.6096 % (at most 2), 11.3 mV at u_bank1 (254.394, 62.37)
    drop/VSS        1.3716 % (at most 2), 9.6 mV at u_bank0 (85.05, 62.37)
    frozen          logic, ports, pins, pin_order, outline, clock_tree: 0 changes each
    mutants         29 of 30 and 20 of 20 caught

Clean checkout
--------------

``make -j3 signoff THREADS=4`` ran from a clean clone at a10d201. It rebuilt both levels of
both revisions from synthesis, ECO rounds included, signed off the four levels in order and
ran the own checks and the benches' bad-input cases. Every figure that ``runs/signoff.csv``
records came out the same at every level. Lock reads N/A in these runs because the clone had
no copy of the specification's lock beside it; ``signoff lock`` passes in the project::

    SIGNOFF PASS mmc_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mmc: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS mmc_bank_1g: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS mmc_1g: 30 passed; not applicable: lock, antenna, rebuilt, faults
    own-checks: all 8 passed

The same build's flat timing (``flow/mmc/flat.tcl`` in each mode and corner, as ``make
top-flat`` and ``make top-flat-1g`` run it) repeated the figures of ``runs/eco.rst``: base
+12.9 ps setup at 960 MHz (SS) and +7.2 ps hold (FF), revision +18.5 ps and +7.2 ps at 1.0 GHz,
crossbar forward path +36.2 and +36.1 ps, grant loop +23.1 and +35.6 ps. ``make handoff``
then wrote the views of both revisions from it in 169 s.

The clean run before it, at 8c20b88 (before the grid over the banks, the SRAM bar vias and
the ECO stage), had synthesized the top without the bank's timing view, since the view did
not exist yet when make read its inputs. That top missed setup by 10.3 ps at SS on an offer
register path and left two AXI address inputs without a port buffer. The build now makes the
top's synthesis wait for the routed bank's slow view.

Release
-------

The ``--release`` runs at a10d201, each with its own ``--out``, on the layouts of the clean
build. The banks' runs were made in the clean clone (lock N/A, as above), and the tops' in a
checkout beside the lock::

    SIGNOFF PASS mmc_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mmc_bank_1g: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS mmc: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS mmc_1g: 31 passed; not applicable: antenna, rebuilt, faults

Each run's figures equal those recorded in ``runs/signoff.csv``.

Release 1.1 candidate
---------------------

A clean clone at 5cda9d2 (beside the specification's lock) rebuilt both levels with the hold
recovery of ``runs/hold-recovery.rst`` and ran the ECO rounds. The banks' whole runs with
``--record`` passed and wrote their rows of ``runs/signoff.csv``::

    SIGNOFF PASS mmc_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    setup/func/SS   0.062578 ns (at least 0), scan_in[1] to u_tracker.g_entry[14].line_sector[1]$_DFF_P_/SI
    hold/func/FF    0.010277 ns (at least 0), acc_in_free_level1[1]$_SDFF_PP0_/QN to access[80]$_DFF_P_/SI
    power total     61.95 mW (62.07 in release 1.0)
    drop/VDD        0.72286 % (at most 1), drop/VSS 0.505 %
    drc             0 violations on 39 of 192 windows
    mutants         29 of 30 and 20 of 20 caught

    SIGNOFF PASS mmc_bank_1g: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    setup/func/SS   0.052873 ns, hold/func/FF 0.010277 ns
    power total     63.16 mW (63.29 in release 1.0)
    drop/VDD        0.73957 %

In the same clone ``make own-checks`` passed all 11 checks, among them flat timing (base
+37.8 ps setup at 960 MHz at SS and +10.2 ps hold at FF, revision +18.8 ps and +10.2 ps at
1.0 GHz, crossbar forward path +66.1 ps and grant loop +34.0 ps at 1000 ps) and its case
(hold -17.1 ps at FF), and ``make bench-cases`` refused every case.

The base top's whole run with ``--record``, in the same clone at 5cda9d2, passed and wrote
its rows. Its drc took 8,447 s of the run at 5 threads, most of its time::

    SIGNOFF PASS mmc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    setup/func/SS   0.061863 ns (at least 0), g_destination[7].u_port.descriptor_room$_SDFF_PP1_/QN
                    to g_source[0].u_hold.offer_data[56]$_DFF_P_/D
    hold/func/FF    0.010255 ns (at least 0), g_source[1].u_hold.offer_state[4]$_SDFF_PP0_/QN to
                    g_source[1].u_hold.credit_hint[0]$_SDFF_PP0_/SI
    port_skew/func/SS/clk  0.011689 ns (at most 0.052084), 0 of 663 port registers over
    power total     515.6 mW on the run test=workload, mode func, corner TT (516.8 in release 1.0)
    drop/VDD        1.5751 % (at most 2), drop/VSS 1.3424 %
    drc             0 violations on 463 of 2312 windows
    mutants         29 of 30 and 20 of 20 caught

The revision's top failed at 5cda9d2 on one check, with every other check passed (setup
+21.4 ps at 1.0 GHz at SS, hold +10.3 ps at FF, 526.1 mW, drop 1.60% and 1.37%)::

    ERROR frozen       0 of 1 items passed, 28 s
            error run: frozen.start is the final layout itself
    SIGNOFF FAIL mmc_1g (not signed off): 29 passed; failed: frozen

Neither top round had met a path under its limit, so the revision's top was the base's
layout byte for byte, and the frozen check has nothing to compare. Its rows are not kept.
Commit d09588e sets the first top round's limit on sign-off's reading (``runs/eco.rst``), so
that it takes 5 gates to LVT. The rebuilt revision top passes the frozen check alone (6 of 6
items) and flat timing at 1.0 GHz (+18.8 ps setup at SS, +10.2 ps hold at FF). A clean build at
d09588e gave the same DEF and parasitics as 5cda9d2 for the bank, the bank's revision and the
base top, and the same GDS but for the structures' dates (compared as layouts), so their
records at 5cda9d2 stand for d09588e.

The revision top's whole run with ``--record`` at d09588e passed and wrote its rows::

    SIGNOFF PASS mmc_1g: 30 passed; not applicable: antenna, rebuilt, faults, record
    setup/func/SS   0.021448 ns (at least 0), g_destination[7].u_port.descriptor_room$_SDFF_PP1_/QN
                    to g_source[0].u_hold.offer_data[56]$_DFF_P_/D
    hold/func/FF    0.010255 ns (at least 0)
    power total     526.1 mW, workload at 1.0 ns (527.4 in release 1.0)
    drop/VDD        1.6061 % (at most 2), drop/VSS 1.3687 %
    frozen          logic, ports, pins, pin_order, outline, clock_tree: 0 changes each;
                    5 cells resized, 19 nets routed again
    drc             0 violations on 463 of 2312 windows
    mutants         29 of 30 and 20 of 20 caught

The five swapped gates lie on paths that the round reads under 40 ps. None of them is on
sign-off's worst path, which carries only LVT gates and two hold delay cells, so its slack
is unchanged.

Release 1.1 runs
----------------

The ``--release`` runs of release 1.1, each with its own ``--out``, in the clean clone of the
5cda9d2 build beside the specification's lock, checked out at 370ff6d (which changes no build
input of d09588e, so the layouts are d09588e's). Each run compared its figures with the rows
of ``runs/signoff.csv`` that the record runs wrote (the check ``record``, 18 of 18 items), and
the tops' check ``levels`` read the banks' release reports. The tops ran side by side at 7
threads each, in about 100 minutes each, their drc taking 6,028 and 6,011 s of it; the banks ran
after them at 4 threads each::

    SIGNOFF PASS mmc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    setup/func/SS   0.062578 ns, hold/func/FF 0.010277 ns, power 61.95 mW
    drop/VDD        0.72286 % (at most 1)
    mutants         29 of 30 (96.7 %, at least 85) and 20 of 20 caught

    SIGNOFF PASS mmc_bank_1g: 30 passed; not applicable: antenna, rebuilt, levels, faults
    setup/func/SS   0.052873 ns, hold/func/FF 0.010277 ns, power 63.16 mW
    drop/VDD        0.73957 % (at most 1)

    SIGNOFF PASS mmc: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    lock            0 of 17 locked files are missing or changed
    setup/func/SS   0.061863 ns, hold/func/FF 0.010255 ns, power 515.57 mW
    drop/VDD        1.5751 % (at most 2)
    drc             0 violations on 463 of 2312 windows
    levels          build/signoff/release-mmc_bank/report.json says PASS

    SIGNOFF PASS mmc_1g: 31 passed; not applicable: antenna, rebuilt, faults
    setup/func/SS   0.021448 ns, hold/func/FF 0.010255 ns, power 526.13 mW
    drop/VDD        1.6061 % (at most 2)
    frozen          logic, ports, pins, pin_order, outline, clock_tree: 0 changes each;
                    5 cells resized, 19 nets routed again
    levels          build/signoff/release-mmc_bank_1g/report.json says PASS

The banks' release runs at 5cda9d2, before d09588e, had passed with the same figures. After
the runs ``make handoff THREADS=1`` wrote the views of both revisions from the same layouts in
212 s (12 and 12 views of the base's bank and top, 14 and 16 of the revision's).

DRC beyond the sampled windows
------------------------------

Each drc run checks about a fifth of the die's windows, which the report gives only as a
count. ``scripts/drc_windows.py`` places each window that a run left (``drc/windowN.gds``) on
the die's grid by its V5 cuts, and counts the union over runs. For the bank it also maps the
top's windows into the eight placed copies, through their placements in the top's DEF, and
counts a bank window when a top window covers at least half of it.

All runs were made on release 1.1's layouts, each with its own ``--out``, and
none found a judged marker. The markers in the rules that stock blocks also break are not
judged.

==============================  ======================  ============  ====================
runs                            windows each            judged        stock-rule markers
==============================  ======================  ============  ====================
bank: record run, seeds 1-18    39 of 192               0             28,085 to 30,838
top: record run, seeds 1-4      463 of 2,312            0             426,697 to 459,709
==============================  ======================  ============  ====================

Together the bank's own 19 runs checked 131 of its 192 windows. The draws are not uniform: of
the 61 windows never drawn, 53 lie at least half over the four data SRAMs, whose layouts are black boxes
here. With the top's five runs mapped in, every one of the 192 bank windows was checked at
least once. The top's five runs checked 1,225 of its 2,312 windows: 561 of the 680 in the ten
window rows across the spine (rows 12 to 21 of 34), where the top's own cells lie, and 664 of
the 1,632 over the banks. Seeds 3 and 4 ran at 7 threads in 4,231 and 5,157 s, each with its
own ``--out``, and the counts come from ``scripts/drc_windows.py`` over the five runs' window
layouts.

Release 1.1 as one command
--------------------------

``make -j3 signoff THREADS=4`` in a clean clone of c50d51a (which changes no build input of
release 1.1) beside the specification's lock, with an empty build folder, started at 11:26.
Both levels and both revisions were built from synthesis by 11:48 (the bank's GDS at 11:31,
the base top's at 11:45, the 1.0 GHz top's at 11:48), and their ``final.def``, ``final.spef``
and ``final.v`` have the same SHA-256 as release 1.1's, all twelve files. The own checks
passed (``own-checks: all 11 passed``, flat timing among them, with the same figures as the
README's), every case of ``make bench-cases`` was refused (9 of 9), and the sign-off runs, at
four threads each, ended::

    SIGNOFF PASS mmc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    setup 0.062578 ns, hold 0.010277 ns, power 61.95 mW, drop 0.7229 %   (11:31 to 12:24)

    SIGNOFF PASS mmc_bank_1g: 30 passed; not applicable: antenna, rebuilt, levels, faults
    setup 0.052873 ns, hold 0.010277 ns, power 63.16 mW, drop 0.7396 %  (12:24 to 13:26)

    SIGNOFF PASS mmc: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    setup 0.061863 ns, hold 0.010255 ns, power 515.57 mW, drop 1.5751 %  (12:24 to 15:21,
    drc 10,603 s)

    FLAT PASS mmc: worst setup +37.8 ps at func SS (1041.665 ps), worst hold +10.2 ps at func FF
    FLAT PASS mmc_1g: worst setup +18.8 ps at func SS (1000 ps), worst hold +10.2 ps at func FF

Each run's ``record`` check compared its figures with ``runs/signoff.csv`` and passed, and
every figure equals the README's. The fourth run, ``mmc_1g``, began at 15:21, after the
base top's, and had not ended when this session had to stop: by 17:03 it had passed 27
checks (every one but ``drc``, ``levels``, ``goals``, ``faults`` and ``record``, with
setup 0.021448 ns at SS and hold 0.010255 ns at FF, as the README gives) and its drc had
checked 237 of its 463 windows. So ``make signoff`` at release 1.1 has not yet ended as one
command; the run stops with the session.

At four threads the sign-off command's drc makes most of a top's run (the base top's took
nearly three hours here, beside the other runs), and the make file then ran the revision's top
only after the base top's. ``make signoff`` now gives the sign-off command its own thread count
(``SIGNOFF_THREADS``; the layouts stay at ``THREADS``, whose results they repeat) and signs off
the two tops side by side.

The 1,050 MHz revision
----------------------

Runs in a working checkout at d0848fd, whose base and 1.0 GHz layouts equal release 1.1's,
each with its own ``--out``, at four threads. The bank's whole run with ``--record`` wrote its
rows::

    SIGNOFF PASS mmc_bank_1050: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    setup/func/SS   0.013748 ns, g_way[1].u_tag.u_macro/rd_out[20] to u_lookup.extract_word[23]
    hold/func/FF    0.010277 ns, acc_in_free_level1[1] to access[80] (scan input)
    power           64.68 mW on test=workload +period_ns=0.952381, corner TT
    drop/VDD        0.76043 % (at most 1); drop/VSS 0.53114 %
    frozen          logic, ports, pins, pin_order, outline, clock_tree: 0 changes each;
                    40 cells resized, 100 nets routed again
    mutants         29 of 30 (96.7 %, at least 85) and 20 of 20 caught

A first whole run of the bank, without ``--record``, had passed every check but ``record``, as
its rows did not exist yet.

The top's whole run with ``--record`` began while the bank's was still running, and failed on
that alone::

    SIGNOFF FAIL mmc_1050 (not signed off): 29 passed; failed: levels; not applicable: antenna, rebuilt, faults, record
    levels          fail mmc_bank: no run of its own has judged this GDS
    setup/func/SS   0.010442 ns, g_destination[3].u_port.state_room to g_source[2].u_hold.offer_data[38]
    hold/func/FF    0.010255 ns
    frozen          logic, ports, pins, pin_order, outline, clock_tree: 0 changes each;
                    206 cells removed, 69 resized, 559 nets routed again
    drc             0 judged markers on 463 of 2312 windows
    mutants         29 of 30 (96.7 %) and 20 of 20 caught

A run empties its folder first, so when the top's run looked for the bank's report there was
none. Run alone after the bank's had ended, ``--only levels`` passes (``levels 1 of 1 items
passed``). Without a passing ``levels`` the top's power and drop leave the banks out (21.85 mW,
0.781 %), so the rows that this run wrote were taken out of ``runs/signoff.csv`` again. A run of
``levels``, ``power`` and ``ir`` alone on the same layouts, with its own ``--out``, gives the
top's figures with each bank counted at the 64.68 mW of its own run::

    SIGNOFF PARTIAL mmc_1050 (not signed off): 3 passed
    levels          build/signoff/mmc_bank_1050/report.json says PASS
    power           539.3 mW on test=workload +period_ns=0.952381, mode func, corner TT
    drop/VDD        1.6447 % (at most 2), 11.5 mV at u_bank1; drop/VSS 1.4017 %

At 5664324, with the bank's report in place, a run of the top's figure checks with
``--record`` (its own ``--out``, 14 threads) wrote the top's rows, the power counting each bank
at the 64.68 mW of its own run::

    SIGNOFF PARTIAL mmc_1050 (not signed off): 15 passed; not applicable: record
    groups          design, bench, size, placement, routing, timing, power, levels, record
    record          16 figures were written to runs/signoff.csv, not compared
    figures         setup_slack_ns=0.010442 hold_slack_ns=0.010255 power_mw=539.3
                    wire_length_um=1.3614e+06 timed_endpoints=48518 excepted_endpoints=20

A whole run of the top is part of the clean-checkout ``make signoff`` below.

The rounds' changes and the drc windows (``scripts/drc_windows.py --changed``): the bank's
40 changed instances lie in 7 of its 192 windows, 2 of which the bank's run checked (12
instances); the top's 275 lie in 46 of its 2,312
windows, 40 of which the top's run checked (261 instances). That is a record of what the
sampled deck saw of the rounds' changes, not a target.

Release 1.2 as one command
--------------------------

``make -j3 signoff THREADS=4 SIGNOFF_THREADS=7 SIGNOFF_FLAGS=--release`` in a clean clone of
7977b82 beside the specification's lock, with an empty build folder, started at 17:51. It
builds all six levels from synthesis, ECO rounds included, and signs off each with the release
bars, so its verdict lines are also the ``--release`` runs of all six levels on one commit.
The layouts were built by 18:55 (the bank's GDS at 17:53, the base top's at 18:10, the
1.0 GHz top's at 18:14, the 1,050 MHz bank's at 18:05 and top's at 18:55, its rounds sharing
the machine with three sign-off runs). All eighteen ``final.def``, ``final.spef`` and
``final.v`` files equal those of the working build that the 1,050 MHz figures came from, and
so release 1.1's for the four released levels; the two 1,050 MHz SPEF files differ from them
only in the extractor's ``*DATE`` line. ``make eco-top-1050`` found the 1.0 GHz top's DEF and
SPEF as they were before its rounds. The own checks passed (``own-checks: all 12 passed``,
flat timing of the three revisions among them) and every case of ``make bench-cases`` was
refused (9 of 9)::

    FLAT PASS mmc: worst setup +37.8 ps at func SS (1041.665 ps), worst hold +10.2 ps at func FF (1041.665 ps)
    FLAT PASS mmc_1g: worst setup +18.8 ps at func SS (1000 ps), worst hold +10.2 ps at func FF (1000 ps)
    FLAT PASS mmc_1050: worst setup +8.8 ps at func SS (952.381 ps), worst hold +10.3 ps at func FF (952.381 ps)

The sign-off runs, each comparing its figures with ``runs/signoff.csv`` (``record``, 18 of 18
items) and each top's ``levels`` reading its bank's release report::

    SIGNOFF PASS mmc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    setup 0.062578 ns, hold 0.010277 ns, 61.95 mW, drop 0.72286 %        (17:54 to 18:18)

    SIGNOFF PASS mmc_bank_1050: 30 passed; not applicable: antenna, rebuilt, levels, faults
    setup 0.013748 ns, hold 0.010277 ns, 64.68 mW, drop 0.76043 %        (18:05 to 18:37)

    SIGNOFF PASS mmc_bank_1g: 30 passed; not applicable: antenna, rebuilt, levels, faults
    setup 0.052873 ns, hold 0.010277 ns, 63.16 mW, drop 0.73957 %        (18:19 to 18:54)

    SIGNOFF PASS mmc: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    setup 0.061863 ns, hold 0.010255 ns, 515.57 mW, drop 1.5751 %        (18:18 to 20:02,
    drc 6,221 s, 0 judged markers on 463 of 2,312 windows)

    SIGNOFF PASS mmc_1g: 31 passed; not applicable: antenna, rebuilt, faults
    setup 0.021448 ns, hold 0.010255 ns, 526.13 mW, drop 1.6061 %        (18:55 to 20:30,
    drc 5,702 s, 0 judged markers on 463 of 2,312 windows)

    SIGNOFF PASS mmc_1050: 31 passed; not applicable: antenna, rebuilt, faults
    setup 0.010442 ns, hold 0.010255 ns, 539.30 mW, drop 1.6447 %        (20:02 to 21:26,
    drc 5,030 s, 0 judged markers on 463 of 2,312 windows)
    frozen          logic, ports, pins, pin_order, outline, clock_tree: 0 changes each;
                    206 cells removed, 69 resized, 559 nets routed again
    levels          build/signoff/mmc_bank_1050/report.json says PASS

``make signoff`` ended with exit status 0 at 21:26, 3 h 36 min after it began (``/usr/bin/time``:
3:35:35 wall clock, 16.9 GB largest process). The 1,050 MHz bank's run began before the base
top's, as soon as its rounds were built, so from 18:18 to 18:37 three sign-off runs shared the
machine; the two tops ran side by side from 18:55 to 20:02 and the 1,050 MHz top after
the base top's, as the make file orders them. Its drc checked the same windows as the working
checkout's run (``scripts/drc_windows.py --changed``): 40 of the 46 windows that hold the
top's changes since the base, and 2 of the 7 that hold the bank's.

Two further drc runs of the 1,050 MHz top, ``--only drc --seed 1`` at 7 threads and ``--seed
2`` at 10 threads, each with its own ``--out`` and on the working build's layouts (which the
clean build repeated), drew 463 windows each and found no judged marker (``drc 3 of 3 items
passed``, in 3,697 and 2,336 s). With the clean build's run, the three draws covered 917 of
the 2,312 windows and 45 of the 46 that hold the top's changes since the base (274 of the 275
instances); window (16, 14), holding one removed hold cell, was in none of them.

Release 1.3
-----------

Release 1.3's runs are level by level on the working build at 7e040d5, whose layouts they
read, with the bench and configurations of the commit named, and not one ``make signoff``
from a clean checkout. Each run of the figure checks with ``--record`` wrote its rows, and
each bank then ran again with ``--release``, the 1.0 GHz and 1,050 MHz banks with their own
``--out`` so that the tops' ``levels`` kept reading the ``--record`` runs' reports. The bench
gained two checks at c700489, during the tops' runs (section Mutant survivors of
``runs/release-1.3.rst``). The three banks' ``--record`` runs, at 5048525::

    SIGNOFF PASS mmc_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    setup 0.062578 ns, hold 0.010277 ns, 62.71 mW, drop 0.72329 %
    SIGNOFF PASS mmc_bank_1g: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    setup 0.052873 ns, hold 0.010277 ns, 63.95 mW, drop 0.74 %
    SIGNOFF PASS mmc_bank_1050: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    setup 0.013748 ns, hold 0.010277 ns, 65.51 mW, drop 0.76086 %

The banks' ``--release`` runs, ``mmc_bank`` at b5a04b4 and the others at 56da0db, each with
its ``record`` check comparing its figures with the rows above::

    SIGNOFF PASS mmc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mmc_bank_1g: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS mmc_bank_1050: 30 passed; not applicable: antenna, rebuilt, levels, faults

The tops' ``--record`` runs, ``mmc`` and ``mmc_1g`` at b5a04b4 and ``mmc_1050`` at 56da0db.
A ``--release`` run of a top can't pass while its throughput goal is open, so none was
made::

    SIGNOFF FAIL mmc (not signed off): 27 passed; failed: levels; open: goals; not applicable: frozen, antenna, rebuilt, faults, record
    setup 0.028902 ns, hold 0.009163 ns, drc 5,237 s, 0 judged markers on 463 of 2,312 windows
    levels          fail mmc_bank: no run of its own has judged this GDS
    goals           fail bench_lookups_per_cycle: 1.064 (at least 1.8) [open]

    SIGNOFF OPEN mmc_1g (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, faults, record
    setup 0.017737 ns, hold 0.009163 ns, 534.98 mW, drop 1.6263 %, drc 4,353 s, 0 judged
    markers on 463 of 2,312 windows

    SIGNOFF OPEN mmc_1050 (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, faults, record
    setup 0.010742 ns, hold 0.009163 ns, 548.59 mW, drop 1.666 %, drc 6,498 s, 0 judged
    markers on 463 of 2,312 windows, mutants 30 of 30 and 20 of 20 on the bench of c700489

The bank's report lists the digests of its inputs, and two of them, ``tb/mmc_tb_pkg.sv`` and
``tb/mmc_tb_fabric.sv``, no longer matched the checkout when the base top's ``levels`` ran,
since the bench changed at c700489 during the run. The check failed, and the top's power
(22.39 mW, the top alone) and drop left the banks out. Its rows were not taken into
``runs/signoff.csv``, which holds release 1.2's rows for ``mmc``. Earlier runs of the tops did
not finish or were not judged: a first ``mmc`` run was stopped when ``drc`` and ``lvs`` found
no top GDS (``make eco-top`` does not write the base top's, and the commands of ``make
top-final`` wrote it then), a second failed ``levels`` after a bank run had emptied the bank's folder, and two
runs of ``mmc_1g`` and one of ``mmc_1050`` were stopped by the machine running out of memory
with four or five sign-off runs side by side.

Release 1.3 after the flat-timing mend
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The route stage of the base top changed at cda8a4a, and the 1,050 MHz top took a third
round at c7df657 (``runs/release-1.3.rst``, section Flat timing through the banks). The banks
did not change, and their final files equal the ones that the runs above judged. The base
bank ran again with ``--release`` at 4d74db0, because its earlier report listed the bench
digests from before c700489. The 1.0 GHz and 1,050 MHz banks' ``--release`` reports of
56da0db still matched every input, and were copied into their default folders for the tops'
``levels``::

    SIGNOFF PASS mmc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    setup 0.062578 ns, hold 0.010277 ns, 62.71 mW, drop 0.72329 %, record within its rows

The three tops ran with ``--record`` on the build at c7df657 (``mmc`` from cda8a4a's layout,
the same file). ``mmc`` and ``mmc_1050`` ran side by side. The first ``mmc_1g`` run was stopped
by the machine running out of memory with three tops and a scan simulation side by side, and
ran again beside the other two's last checks::

    SIGNOFF OPEN mmc (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record
    setup 0.028795 ns (mem_fill_valid into u_fill.ready_flop), hold 0.009163 ns, 524.04 mW,
    drop 1.5946 % VDD and 1.359 % VSS, drc 3,780 s with 0 judged markers on 463 of 2,312
    windows, mutants 30 of 30 and 20 of 20

    SIGNOFF OPEN mmc_1050 (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, faults, record
    setup 0.010553 ns (g_source[0].u_hold.offer_state[2] into g_source[5].u_hold.offer_data[19]),
    hold 0.009163 ns, 548.60 mW, drop 1.666 % VDD and 1.4199 % VSS, drc 3,702 s with 0 judged
    markers on 463 of 2,312 windows, mutants 29 of 30 (survivor 25) and 20 of 20, frozen 0
    changes of logic, ports, pins, outline and clock tree

    SIGNOFF OPEN mmc_1g (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, faults, record
    setup 0.017735 ns (g_destination[4].u_port.state_room into g_source[3].u_hold.offer_data[43]),
    hold 0.009163 ns, 534.98 mW, drop 1.6263 % VDD and 1.386 % VSS, drc 4,462 s with 0 judged
    markers on 463 of 2,312 windows, mutants 30 of 30 and 20 of 20, frozen 0 changes of logic,
    ports, pins, outline and clock tree

Two further drc runs of the 1,050 MHz top, ``--only drc --seed 1`` and ``--seed 2`` at 7
threads side by side, each with its own ``--out``, drew 463 windows each and found no judged
marker (``drc 3 of 3 items passed``, in 2,044 and 2,039 s). With the sign-off run, the three
draws covered 918 of the 2,312 windows, and 85 of the 98 windows that hold the top's 505
changes since the base (492 of the instances, ``scripts/drc_windows.py --changed``).

In each, ``goals`` is open on ``bench_lookups_per_cycle`` alone (1.064, at least 1.8), which
``signoff/pending`` lists, and every other check passed. A top can't take the release bars
while that goal is open, so no ``--release`` run of a top was made.
