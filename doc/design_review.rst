=============
Design review
=============

The plan was reviewed by reviewers who had no part in it and had only the requirements and
the plan. They worked concrete cases through it step by step, recomputed its budgets and
reported only faults that they could show. Findings R1 to R12 come from the review before any
design work, and S1 to S5 from a second review of the plan as fixed. H1 to H5 are failing
cases of the hold recovery of release 1.1. The table keeps the result, and every fix is part
of the specification. A review of the release 1.2 plan (a 1,050 MHz revision by timing ECO)
gave a second set of rows S1 to S5, in a table of their own below; they are cited as
"release 1.2 review, S1" and so on.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - Bank 5 offers its level-1 head A, which hashes to bank 5 itself. Two level-1 grants
       from other banks take both of bank 5's level-2 entries, so A is refused, and their
       level-2 results wait behind A forever.
     - high
     - Two holding queues per bank source in the top, one per level, and the level-2 head
       is offered first when its destination has credit.
     - bench run chain (lookups that chain back into one bank with its queues full),
       message model
   * - R2
     - Bank 3 shows one free level-1 entry on a registered flag. The arbiter grants A at
       cycle t and B at t+1, and a fill in t+1 makes B land on A in the single input
       register, so A is lost.
     - high
     - The arbiter holds credits for every bank resource, takes them at the grant and gets
       them back through registered pins. The input queue holds four accesses.
     - bench run chain (back-to-back grants into one bank while fills arrive), pipeline
       model
   * - R3
     - Way 2 of set 9 holds line Y. A line miss to X takes way 2 but leaves tag Y until the
       fill, so an access to Y's sector 3 makes a sector miss into way 2, and X's sector 3
       later returns Y's bytes.
     - high
     - A line miss claims the way and rewrites its tag at once with the valid bits cleared.
       Every tag read is compared with the claims, other sectors of a line in flight join
       its way, and a claimed way is kept until its waiters replay.
     - bench run misses (line miss, then an access to the old line), bench run random (out-
       of-order fills), pipeline model
   * - R4
     - A level-0 access reads index -2 while its bank's response queue is full and only a
       level-1 entry was reserved for it. The response is dropped, or extract stalls and
       blocks fills for every bank.
     - medium to high
     - Every grant also takes a response credit, and the one not used is returned at
       extract.
     - bench run special (special indices and bad formats with both ports on one bank and a
       full response queue), message model
   * - R5
     - The kit's models of both SRAMs OR each write into the old word and give X when idle.
       A refilled way holds the OR of two lines, and the benches show false hits.
     - high, for verification
     - The testbench uses models of its own that overwrite. The sector-valid bits are flops
       cleared by reset, and no hit is taken from an idle or unwritten macro.
     - bench run misses (a line replaced, old and new addresses read), four-state
       simulation after reset
   * - R6
     - Bank 2 sends a miss with entry 0, and a core reset clears the tracker. A new miss
       takes entry 0 again, and the stale fill for the old sector is written as the new
       one.
     - high
     - The fabric port is in the core reset domain. The fabric drops its requests on reset
       and returns no fill for them, and a fill for an entry that is not live is dropped.
     - bench run core_reset (misses outstanding), bench run misses (a fill to an entry that
       is not live)
   * - R7
     - Slot 2's DESC_BASE moves from 0x1_0000_0000 to 0x2_4000_0000 with the low word
       written first, and lookups taken between the two writes use 0x1_4000_0000.
     - medium
     - Base and offset writes go to staging registers, and the CONTROL write commits the
       slot once it has no lookup in flight.
     - bench run commit (commits in mid-traffic)
   * - R8
     - The grant must return from bank 7's arbiter to bank 0's source in the same cycle,
       about 554 um each way, and the budget counted only the forward path. Registering the
       grant halves a source's rate.
     - high
     - The holding queues sit in the top beside each source's pins, so the loop stays in
       the top. Both paths are budgeted at SS with 600 um of wire.
     - placed timing at SS of both paths, flat timing across the hierarchy after routing
   * - R9
     - With hashed addresses each translation source meets a competitor at its bank in
       about 43% of cycles and loses half of those, so the block reaches about 1.57 lookups
       per cycle.
     - high
     - None in the crossbar, because the requirements fix ten inputs, eight outputs and a
       round-robin arbiter per bank. The target is stated for streams spread across banks.
     - bench run workload (target figure), bench run random (reported figure)
   * - R10
     - Two ECO rounds of 4% each would change 8% of a level. At the top 4% is about 760
       instances, fewer than the crossbar's 768 destination bits.
     - medium
     - The cap counts all rounds together against the frozen netlist, and the base flow
       repairs against 1.0 ns while it is signed off at 960 MHz.
     - changed-instance count of each ECO round against the frozen netlist, recorded in
       runs/
   * - R11
     - In a 74 um spine, M4 and M6 give about 2,530 usable tracks for some 1,700 signals,
       and M2 was counted although it is the cells' pin layer.
     - medium
     - A 100 um spine, 157 x 112 um partitions, a 668 x 334 um die, and the crossbar budget
       at 600 um.
     - global route of the top, congestion map in runs/
   * - R12
     - 8 x (4 x 6 + 4 x 2) mW is 256 mW for the SRAMs alone, while the clock of some 40,000
       scan flops adds about 50 mW.
     - medium
     - The grid is sized for about 450 mW until the workload gives the activity.
     - sign-off power and static IR drop at both levels, from the activity of bench run
       workload: 517 mW, drop 1.58% at the top and 0.72% in the bank (runs mmc and
       mmc_bank)
   * - S1
     - A micromap is rebuilt in memory while its old sectors are valid in the cache.
       Nothing can invalidate them, so lookups keep returning the old states.
     - high
     - CONTROL bit 2 flushes. It holds both ports, waits until no lookup is in flight,
       clears every sector-valid bit and commits the slot.
     - bench run commit (flush after a rebuild)
   * - S2
     - An access finds all four ways of its set claimed and waits for the next fill to its
       set. Four fills land back to back and its replay comes first, so the last way is
       released with no fill left to wake it, and it hangs.
     - high
     - A waiting access is also woken when a claimed way of its set is released, and the
       check covers the cycle in which the access enters the pool.
     - bench run misses (victim wait and wake, the wake-up's timing with the waiter
       entering the pool as the fill completes, and a release that wakes no other set),
       pipeline model
   * - S3
     - The grant loop left out the credit wire to the source: 66 + 234 + 60 + 234 + 120 +
       234 + 60 + 20 + 30 + 40 = 1,098 ps, against 1,000.
     - high
     - Each source chooses the level from a registered copy of its destinations' credit
       state, used only as a hint. The arbiter grants against its live counters. The loop
       is 864 ps.
     - placed timing at SS, flat timing across the hierarchy after routing and after the
       ECO
   * - S4
     - The AXI reset alone, or the core reset alone, arrives while a slot commit waits, and
       the plan said neither what becomes of the commit nor of its B response.
     - medium
     - The AXI reset cancels the commit, so the slot keeps its old values and no B follows.
       The core reset clears the slot, and the slave ends accepted transactions with
       SLVERR.
     - bench runs core_reset and axi_reset (a commit waiting), bench run reset_min
   * - S5
     - The fill port took transfers during a core reset. A fill for bank 2 entry 0 still
       offered as the reset ends can be taken for the new request that reuses entry 0.
     - high
     - mem_fill_ready is 0 during the core reset, and the fabric withdraws a pending fill.
     - bench run core_reset (a fill offered during and in the first cycle after the reset)
   * - H1
     - Flat timing through the banks was printed but not judged, so ``make signoff`` passed
       a block whose banks and top each met hold alone while a bank input raced its
       register flat, as a bank whose fill data registers take their ports straight to D
       does (hold -17.1 ps at FF).
     - high
     - Flat timing of both revisions, both modes, setup at SS and hold at FF, is an own
       check of ``make signoff`` and fails on any negative slack or missing result.
     - own checks flat-timing, flat-timing-1g and the case flat-timing-case
   * - H2
     - A bank's earliest input arrival taken from nominal clock arrivals leaves out the
       derates on the top's and the bank's clock branches below the clock port, which flat
       timing keeps (about 25 ps at FF), so a budget kinder by that much passes the bank
       and fails flat.
     - high
     - The budgets are read from flat hold at FF through every bank pin against the bank
       alone, which carries those derates, less a guard of 15 ps (specification, section
       Bank port budgets).
     - ``make port-budgets`` on the rebuilt block, flat timing check
   * - H3
     - A bank budget given as a share of the period grows ten times at the 10 ns shift
       clock, while the kit's scan flops keep their hold check on D in the shift mode, so
       shift-mode hold at FF would be judged against an earliest arrival that no path has.
     - medium
     - The earliest arrivals are given in ps, the same in both modes' constraints and port
       entries.
     - sign-off slack of mmc_bank and mmc_bank_1g in the shift mode, flat timing shift FF
   * - H4
     - The kit's delay cells give more FF delay per cell than BUFx2 but cost more SS delay
       per ps of FF hold (2.10 against 1.88 for HB4xp67 and BUFx2 at 10 ps slew and 1 fF),
       so hold repair with them can take a near-critical path under its setup target.
     - medium
     - Hold repair takes the delay cells but keeps 7 ps of setup slack at 1000 ps on every
       path it pads, no less than the top's sign-off margin at 1.0 GHz.
     - sign-off setup at SS of all four levels, flat timing at SS
   * - H5
     - Hold buffers counted by name miss those that a repair or an ECO inserts under another
       name, and chains counted per end count shared cells twice.
     - low
     - Each hold repair lists the cells that it inserts, and the count takes every cell
       once, by the pins that its chain ends on, with the block as eight banks and the top.
     - ``make hold-buffers``, figures in the run record of the hold recovery

Release 1.2 plan review
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - S1
     - The ECO stage set the period to 1000 ps whatever make passed, so a 1,050 MHz round
       would pick its gates and pass its last setup check at 1000 ps, and sign-off at
       952.381 ps would then read the top near -24.8 ps.
     - high
     - The stage takes its period from make (``ECO_PERIOD_PS``): 1000 ps by default and for
       the 1.0 GHz rounds, 952.381 ps for the 1,050 MHz rounds and their checks. Every
       line that the stage and the rounds' timing print names the period.
     - ``make eco-bank-1050`` and ``make eco-top-1050`` (reports ``roundN.MODE.CORNER.txt``
       at 952.381 ps), sign-off of mmc_bank_1050 and mmc_1050
   * - S2
     - One folder served as both the rounds' start and the frozen reference: started from
       the 1.0 GHz folders, the count drops the 1.0 GHz changes and the proof is against
       the 1.0 GHz netlist; started from the base, round 1 doesn't start from the 1.0 GHz
       layout.
     - high
     - The 1,050 MHz round 1 starts from the 1.0 GHz final database, with parasitics
       extracted afresh from its DEF; the count, the proof, the bad-input cases and
       sign-off's ``[frozen]`` start read the base's final DEF and netlist.
     - ``eco-1050-changes-case`` (a change list at exactly 4% from the 1.0 GHz revision and
       over it from the base), each round's count and proof, ``[frozen]`` in sign-off
   * - S3
     - The round list was every ``eco/LEVEL/round*.tcl``, and the level name picked the
       proof's top module, the SDC and the top layer, so a 1,050 MHz round in ``eco/mmc``
       would have become the last round of the released 1.0 GHz top.
     - high
     - Each revision has its own rounds folder (``eco/mmc_bank``, ``eco/mmc`` for 1.0 GHz;
       ``eco/mmc_bank_1050``, ``eco/mmc_1050``), and the level name stays mmc_bank or mmc.
     - ``make eco-top-1050``, which compares the 1.0 GHz top's DEF and SPEF before and after
       the new rounds
   * - S4
     - Every likely cause of the stage's 12 ps kinder reading lived in a file that the
       released builds read, so a fix there would rebuild the base or the 1.0 GHz rounds,
       whose top round at 40 ps would take other gates on a corrected timer.
     - high
     - The causes were traced (``runs/eco-correlation.rst``): the stage's extraction without
       the cut layers' resistance and with its own extractor, and its timer's reading of
       port delays with a reference register. The 1,050 MHz rounds extract and time in
       OpenROAD, which reads sign-off within 0.01 ps on both levels' 20 worst endpoints in
       both modes; the 1.0 GHz rounds keep the stage's own, and their rebuilt final DEF,
       SPEF and netlist equal release 1.1's.
     - ``make eco-correlation``, the rebuild compared in ``runs/eco-correlation.rst`` and
       ``runs/eco.rst``
   * - S5
     - With six levels in ``make signoff``, a 1,050 MHz miss left as listed would end that
       level OPEN and take the one-command sign-off away from the unchanged released
       revisions.
     - medium
     - The 1,050 MHz levels are signed off in ``make signoff-1050`` until both pass, and
       join ``make signoff`` only then; a listed miss stays with that revision. Both passed
       (``mmc_bank_1050`` a whole run; ``mmc_1050`` every check, ``levels`` in a run of its
       own after the bank's), and from 16c9937 ``make signoff`` holds all six levels, the
       1,050 MHz top after the base top.
     - ``make signoff-1050``; ``make signoff`` from a clean checkout (``runs/signoff.rst``,
       section Release 1.2 as one command)

Release 1.3 plan review
-----------------------

The release 1.3 plan adds the two-state option of each array slot to the three signed-off tops
by a functional ECO on their routed databases. Release 1.3 was then laid out again from its
RTL, after the reset mends changed the top (``runs/release-1.3.rst``), so the rows below
describe the functional ECO as it runs at commit 0925192, where its checks and runs stand.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - F1
     - With the change made in ``rtl/``, the make file would synthesise the base top from it,
       so a clean ``make signoff`` would lay out a new base, and release 1.2's base final DEF,
       the ``[frozen]`` start, could not be built.
     - high
     - Release 1.2's synthesised top is committed as a generated file
       (``released/mmc_1_2.v``, from the RTL at 7977b82), and the released top, its 1.0 GHz
       rounds and its 1,050 MHz rounds are built from it. ``rtl/`` holds the changed RTL,
       which ``files.synth`` and the ``rtl`` check read.
     - ``make released-netlist-check``; the own check ``released-layouts``, which compares
       the six released levels' final DEF, SPEF and netlist with release 1.2's digests
       (18 of 18 equal, ``runs/change.rst``)
   * - F2
     - The released rounds cannot both stay as released and be proved against the changed
       base. Left on the old base they lack the new flip-flops, and replayed on the new base
       they choose other gates from their own timing, so the change would be applied twice.
     - high
     - The rounds stay as released, counted and proved against release 1.2's base. The change
       stage runs last, once, on each revision's final database, each changed top's
       ``[frozen]`` start is its own release 1.2 final DEF, and the stage's timing fixes
       count on top of the released rounds' changes.
     - ``make change``; ``frozen`` in sign-off runs ``r13-mmc``, ``r13-mmc_1g`` and
       ``r13-mmc_1050`` (``runs/change.rst``)
   * - F3
     - Five flip-flops added to one chain would break the scan-shift check, which expects the
       top's ``clk`` flip-flops cut into equal chains within one flip-flop.
     - medium
     - The new flip-flops are spread over the top's three ``clk`` chains, which stay balanced
       within one, and the scan test shifts through them at their new lengths.
     - own check ``scan-shift-top`` on the changed base top (chains of 3332, 3333 and 3333,
       ``runs/change.rst``)
   * - F4
     - A patch found by comparing the released netlist (48,660 instances with repeaters,
       hold cells, clock tree and scan) with a fresh synthesis would cover thousands of
       cells and remove start cells, so ``placement`` would fail.
     - high
     - The patch is a scripted list of added cells and pin reconnections, written from the
       RTL difference and named in the released netlist. ``equiv`` against the synthesis of
       the changed RTL proves it.
     - ``equiv`` and ``rtl`` in sign-off runs ``r13-mmc``, ``r13-mmc_1g`` and
       ``r13-mmc_1050``
   * - F5
     - Leaving ``logic`` and ``clock_tree`` out of ``[frozen]`` and comparing the clock tree
       in an own script would repeat a sign-off check.
     - medium
     - Both stay kept, with ``placement``, and the change's cells and pins are listed under
       ``except`` with the reason. No own script compares what ``frozen`` judges.
     - ``frozen`` in the same runs, with the exceptions named as a first run printed them
