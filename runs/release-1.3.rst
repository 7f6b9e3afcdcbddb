Release 1.3: reset crossings, scan-shift assertions, throughput, and new layouts
================================================================================

Release 1.3 mends three faults of the RTL and measures the throughput target on every
arrangement of spread streams. Because the RTL of the top changed, both levels are laid out
again from synthesis, and the 1.0 GHz and 1,050 MHz revisions are made again by their timing
rounds on the new base. The two-state option of each array slot is part of that RTL, so the
functional ECO that first carried it into the released tops (``change.rst``) is no longer part
of the build. Its scripts stay in ``flow/change/`` and run at commit 0925192.

Reset crossings
---------------

Both faults came from a register of one clock domain that read the other domain's reset as
the reset pin changed it, with no synchronizer. The core reset reached the AXI slave's
registers straight from the core synchronizer's last stage, and the slot registers read
``command_flop && axi_alive``, whose second term the AXI reset pin clears at any time. An
edge that caught the change at one register and not at another could end a command without
a response, or commit a slot in the top but not in the banks.

The own check ``reset-crossings`` (``scripts/check_reset_crossings.py``) reads the RTL with
Yosys, traces each register's clock through the clock gates to ``clk`` or ``axi_clk``, and
follows every signal that a reset pin changes asynchronously (the pin and the flops that it
clears) through logic to the registers that sample it. A register of the other domain may
take such a signal only as a stage of a reset synchronizer or as the first stage of a data
synchronizer (``mmc_sync``). On the RTL before the mend it failed with 30 registers, among
them the slave's ``command_flop``, ``bvalid_flop``, ``rvalid_flop``, ``release_wait``,
``slave_error`` and ``axil_rdata``, and the slot registers' ``pending``, ``cfg_valid``,
``command_done``, held fields and committed registers' clock-gate enables. Its bad input
(``reset-crossings-case``) is refused::

    offence: direct_flop in clk samples u_axi_sync.stage[1] of axi_clk
    offence: axi_flop in axi_clk samples u_core_sync.stage[2] of clk
    RESET CROSSING FAIL: 2 registers sample a reset of the other domain without a synchronizer

The mend brings the core reset into the ``axi_clk`` domain through ``u_reset.u_core_reset_axi``
and the AXI command with its reset into the ``clk`` domain through ``u_command_sync``, both
two-flop ``mmc_sync`` wrappers, and every other register reads only their outputs. At
7e040d5 the check passes::

    synchronized: u_command_sync.stage[0] takes u_reset.u_axi_sync.stage[1]
    synchronized: u_reset.u_core_reset_axi.stage[0] takes u_reset.u_core_sync.stage[2]
    RESET CROSSING PASS: no register samples a reset of the other domain without a synchronizer

The slave now sees a core reset at the third ``axi_clk`` edge after the pin falls, and a
command starts one ``clk`` edge later than before (interface specification, section Resets).
One bench expectation moved with it: the AXI readies are checked quiet 6 ``clk`` edges after
``rst_n`` falls instead of 2. Synthesis gives the top 28,012 cells and 10,088 registers at
7e040d5, against 27,900 and 10,085 before the mend. A structural check stands in for a
simulation of a split edge, which a zero-delay simulator can't show.

Scan-shift assertions
---------------------

The bench run ``scan_shift`` shifts 30 times in mid-traffic, with misses and fills
outstanding, then applies both resets and checks 16 lookups per port. Before the mend it
stopped at the first shift::

    %Error: mmc_bank_pool.sv:171: Assertion failed in mmc_tb.dut.u_bank2.u_pool

Every assertion is now off from the rise of ``scan_en`` until the core reset that follows,
through a register that only the assertions read and synthesis removes (the bank's and the
top's cell and register counts are unchanged by it), and the run passes.

Throughput on spread streams
----------------------------

Before this release the bench measured one arrangement of spread streams, in which lookup k
of port p reads banks k + 3p, k + 3p + 1 and k + 3p + 2, and no two accesses meet at a bank.
It gave 2.000. The definition fixes no start bank per level and port, and the levels of a
lookup reach the crossbar 5 cycles apart, so two level streams whose start banks differ by 5
for each level between them meet at one bank in every cycle.

The ``workload`` run now measures 42 arrangements: the old one, the three that first showed
the fault, each pair of level streams meeting alone, meetings within each port at once, and
the five worst of the full sweep. ``make throughput-sweep`` takes every arrangement with
port 0's level-0 stream from bank 0 (32,768) in six processes, in about four minutes, on the
RTL at 5048525::

    sweep: 32768 arrangements, 18394 under 1.8
    arrangement {0,5,6}/{3,7,3}: 1.064 lookups per cycle
    arrangement {0,5,6}/{4,0,4}: 1.064 lookups per cycle
    arrangement {0,5,6}/{5,1,5}: 1.065 lookups per cycle

===================================  ==========
arrangements                         count
===================================  ==========
all                                  32,768
at 2.000                             11,507
under 1.8                            18,394
under 1.7                            12,255
under 1.5                            3,305
mean figure                          1.775
===================================  ==========

Counters on the crossbar show three causes. A translation source that loses its bank to its
own port's later level slips the whole port by a cycle, the later levels slip with it, and
the same meeting returns 5 or 10 cycles later. Only a loss by the bank source ends the
meeting, and round robin gives that only when no other stream has moved the bank's pointer.
In the bad cases both ports finish the same count of lookups, because they slip together and
never reach a phase where the streams stay apart. When the translation sources are given
priority instead, each bank source, with one offer register, is refused on about half of its
offers, the level-1 output credits back up, and the translation sources are refused for room.

Trial variants of the RTL, measured with a copy of the bench that swept arrangements and not
committed, gave (the three arrangements that first showed the fault, then a sample of 300
arrangements and the full sweep):

=====================================  =====================  ===================  ======================
variant                                first three            300 sampled: under   all 32,768: under 1.8
                                                              1.8 / worst / lower  / worst / lower
=====================================  =====================  ===================  ======================
translation sources first              1.668, 1.960, 2.000
same, HOLD_DEPTH 4                     1.801, 1.976, 2.000    6 / 1.702 / 11
same, level switch after a refusal     1.843, 2.000, 2.000    3 / 1.601 / 22
both                                   1.894, 2.000, 2.000    0 / 1.826 / 12       197 / 1.581 / 1,751
=====================================  =====================  ===================  ======================

Even the last leaves 197 arrangements under 1.8 and lowers 1,751 others, and it breaks the
statement of work's round-robin arbiter per bank, adds a gate to the crossbar grant loop,
about 3,400 registers to the top and a new bank. Reordering or bypassing within the
translation queue, slipping one port by two cycles, a bank source giving way to its own
port's level 0 (which deadlocks while the translation source waits for room) and a delay per
stream failed in a cycle model of the crossbar. Meeting 1.8 on every arrangement looks to need
more than one offer per bank source per cycle or a central scheduler, so the design keeps its
crossbar and the target stays a listed miss: ``signoff/pending`` holds the three tops' goal
``bench_lookups_per_cycle``, and ``make throughput`` (the ``spread`` run, which fails under
1.8) is outside ``make ci``::

    test=spread: FAIL, BENCH FAIL: 1.064 lookups per cycle on {0,5,6}/{3,7,3}, under 1.8

Sign-off takes the power over the first arrangement's window, the full-rate stream of the
other runs (``power_from_ns`` and ``power_to_ns``), and not over the whole sweep.

New layouts
-----------

``make eco-top eco-top-1050 THREADS=4`` at 7e040d5 rebuilt both levels from synthesis. The
bank's RTL changed only in its assertions, so its netlist is the same, and the final DEF,
SPEF and netlist of the bank and both bank revisions equal release 1.2's digests
(``released/release-1.2.sha256``, 9 of 9). The top takes the two-state option, the two
synchronizers and the changed command path:

=========================  ==================  =====================================
top, flow's reading        release 1.2         release 1.3
=========================  ==================  =====================================
synthesis cells            27,873              27,809 (10,088 registers)
placed cells               48,660              53,659
hold cells                 4,119               4,999 (block 11,687)
cell area                  8,564.3 um2         9,005.7 um2
setup WNS at 1000 ps, SS   +30.9 ps            -2.2 ps
hold WNS at FF             +10.3 ps            +9.2 ps
=========================  ==================  =====================================

The release 1.2 column is the run ``top-14`` of ``runs.csv``. The new top is 5% larger and
33 ps slower at the flow's reading. An early sign-off run of the timing checks alone
(``--only crossings,rtl,equiv,structure,slack,clocks,sdc,constrained,exceptions,electrical``,
all passing) read the base top at 960 MHz at +28.9 ps, on ``mem_fill_valid`` into the fill
distributor's ready register, and +34.1 ps on the crossbar grant loop
(``g_destination[0].u_port.descriptor_room`` into ``g_source[4].u_hold.offer_data[38]``),
where release 1.2 read +61.9 ps. The cause of the larger and slower top was not traced.

The rounds keep their scripts. The 1.0 GHz top's first round swapped 37 gates to LVT
(-2.2 to -1.2 ps in the stage's reading at 1000 ps) and its second 302 LVT gates to SLVT
(+23.1 ps), 336 changes since the base, 0.63% of 53,659. The bank's round is release 1.2's (40
gates to LVT, +42.0 ps). The 1,050 MHz top started at -28.7 ps in OpenROAD's reading at
952.381 ps; its first round took 57 hold cells off 26 late crossbar ends (-18.0 ps) and its
second 66 more hold cells and 19 gates to SLVT, to +10.7 ps at SS with hold +9.2 ps at FF,
478 changes since the base (0.89%) and 321 SLVT cells (0.6%). The bank needed none (+13.3 ps).
Every round's netlist is equivalent to the base's.

These rounds ran on the first base top (run ``top-15``). After the route stage's mend for
flat timing (section Flat timing through the banks) they ran again on the new base (run
``top-16``) with the same scripts:

* 1.0 GHz top: 35 gates to LVT, then the same 302 to SLVT (+23.1 ps), 334 changes (0.62%).
* 1,050 MHz top: 52 hold cells off 24 late ends (-18.4 ps), then 63 more and 19 gates to
  SLVT (+10.6 ps).
* A third 1,050 MHz round, 29 gates to SLVT and 8 to LVT, for the outputs as flat timing
  reads them. In all, 505 changes since the base (0.94%) and 350 SLVT cells (0.7%).

Mutant survivors
----------------

The sign-off runs' mutant draws on the RTL and bench at b5a04b4 left two survivors besides
the two known ones (top 25 and bank 12, README section Open items): in the top's draw,
mutant 6 inverts bank 6's shadow copy of slot 3's index size, and in the bank's draw, mutant
24 holds tracker entry 22's live bit at 0 in the same-sector compare. The bench caught
neither, since slot 3 was enabled only for its wrap-around case, whose index lines lie in
banks 7 and 0, and no run kept more than 22 sectors in flight in one bank while a second
lookup of one of them arrived.

At c700489 the ``special`` run reads lines of 16-bit special indices, which read as
negative 32-bit indices, through every slot in every bank with both index sizes, and the
``misses`` run fills all 24 tracker entries of four banks at a time with the fills held, then
merges a second lookup into each entry. Each new check refuses its mutation as a bench case
(``shadow_index_size_inverted``, ``tracker_entry_22_merge_lost``), and the draws
(``--only mutants``) caught 29 of 30 and 20 of 20 control in each level, with only the two
known survivors left. The twelve runs take about 9.3 s together in Verilator.

Flat timing through the banks
-----------------------------

First reading
~~~~~~~~~~~~~

The own check ``flat-timing`` (base) and the flat sessions of both revisions, read on the
build at 7e040d5 with the banks' netlists and parasitics (the revisions' sessions run by
hand with the make file's settings, ``flow/mmc/flat.tcl``, while the 1,050 MHz top's sign-off
read its folder):

========  ==========  ==========================  ================  =================
revision  period      setup at SS, judged         hold at FF        verdict
========  ==========  ==========================  ================  =================
base      1041.665    -21.4 ps (-41.0 at 1000)    +9.2 ps           FLAT FAIL
1.0 GHz   1000        -42.3 ps                    +9.2 ps           FLAT FAIL
1,050     952.381     +0.0 ps (+22.4 at 1000)     +9.2 ps           FLAT PASS
========  ==========  ==========================  ================  =================

Each failing session had one negative endpoint (TNS equal to WNS). This record first named
the crossbar paths into the banks' input registers as the failing ones; a session that
listed the worst endpoints of the base at 1000 ps showed otherwise. The worst was the output
``mem_req_valid`` at -41.0 ps, then three ``offer_data`` registers of the grant loop at -1.4
to -0.6 ps and ``scan_out[19]`` at -0.7 ps. At 960 MHz only ``mem_req_valid`` was left. The
1.0 GHz revision's endpoint was not listed; its rounds leave ``mem_req_valid``'s path as it
was.

Cause
~~~~~

``mem_req_valid`` is cleared by the core reset. Its late path runs from the core reset
synchronizer's last stage through 160 ps of repeaters across the top, a NOR gate and two
HB1xp67 delay cells into the output buffer. The top's own reading (the flow's timer with the
banks' views) gave it +29.2 ps at 1000 ps. Flat timing gave it -41.0 ps, 70 ps harsher, on
the same arrivals. The difference lies in the required time, which counts from the register
that ``at_mean_arrival`` picks as the reference of the output delay:

* Flat, that register is a bank register near the mean of the block's 81,058 registers
  (433.3 ps at SS, against 449.3 ps for the top's own 10,002). The flow's timer takes its
  early latency, and since the reference shares only the clock port with the launch, no
  pessimism is removed.
* Alone, the reference is one of the top's registers, which shares most of the launch's
  tree, and some 30 ps of pessimism is removed.

OpenROAD's timer, which the 1,050 MHz rounds read, takes the reference's late latency and
read the base's ``mem_req_valid`` at +41.2 ps.

The two delay cells came from the route stage's hold repair. That repair holds the outputs
on clk 30 ps late for flat hold at FF, and the padding went on the part of the path that the
late reset path shares with the short one from ``u_miss.output_valid``. Hold at FF on ``mem_req_valid`` was +78.4 ps in the top's own
reading, so the padding bought nothing that flat hold needed. The route stage's padding of
``scan_out[19]`` (four cells, launched on ``axi_clk``) was of the same kind.

Mend and result
~~~~~~~~~~~~~~~

At cda8a4a the route stage's hold repair also holds the outputs' setup to flat timing's
reading: while it runs, the outputs on clk are required 70 ps earlier and the scan outputs
20 ps, and the repair keeps its 7 ps of setup slack in that reading. The rebuilt base top
(run ``top-16``) is otherwise the same: -2.2 ps at 1000 ps, hold +9.2 ps, 900 cells of
route-stage hold repair against 901. ``mem_req_valid`` now reads +90.0 ps alone, with hold
+78.7 ps at FF, and ``scan_out[19]`` +48.1 ps with hold +80.2 ps.

The rounds ran again from the new base (section ECO rounds of the README). The 1,050 MHz
top then read -1.6 ps flat on ``mem_fill_ready`` and -0.5 ps on ``mem_req_valid`` at
952.381 ps. Both lie on the same reset path, which OpenROAD's reading of the top alone kept
over 60 ps. Its third round (c7df657) requires the outputs on clk 70 ps earlier while it
picks gates, and takes 29 gates to SLVT and 8 to LVT.

``make flat-timing flat-timing-1g flat-timing-1050`` on the build at c7df657 gave:

========  ==========  ==========================  ================  =================
revision  period      setup at SS, judged         hold at FF        verdict
========  ==========  ==========================  ================  =================
base      1041.665    +36.0 ps (-1.4 at 1000)     +9.2 ps           FLAT PASS
1.0 GHz   1000        +13.6 ps                    +9.2 ps           FLAT PASS
1,050     952.381     +10.3 ps (+20.8 at 1000)    +9.2 ps           FLAT PASS
========  ==========  ==========================  ================  =================

Both modes passed in all three. The base's figure at 1000 ps is the grant loop, which the
1.0 GHz rounds mend. At 1.0 GHz the crossbar forward path reads +61.3 ps flat and the grant
loop +33.4 ps.

Still open: the new top is 33 ps slower than release 1.2's at the flow's own reading
(-2.2 ps against +30.9 ps at 1000 ps). Release 1.2's top, built again from 7977b82 in a
scratch checkout (``make top-final``), repeated its run ``top-14``. The two tops differ first
at the clock tree:

* Placement ends alike: 53,004 and 53,112 instances, +86.5 and +81.5 ps before the tree.
* After the tree, the repair that follows it finds 88 endpoints short of setup and 2,960
  short of hold on the new top, against 4 and 658 on release 1.2's.
* The tree has 553 clock buffers against 602.

Why the new netlist gets that tree was not traced further. The rounds close it at 1.0 GHz
and 1,050 MHz.
