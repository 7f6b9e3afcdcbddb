==============
Bank protocol
==============

A bank never receives an access that it cannot finish. The arbiter for each bank holds
credits for every bank resource that an access may need, takes them all at the grant and gets
each one back through a registered pin when it frees. Inside the bank, the miss tracker claims
a way at a line miss, later accesses compare their tag reads with those claims, and waiting
accesses sit in the pool until a fill or a released way wakes them. We checked both halves of
this protocol with two small Murphi models before the bank RTL was written. The models are in
``protocol/``, and ``make model`` generates their verifiers with rumur (the Debian package,
version 2025.02.02), compiles them with ``-O2 -mcx16`` and runs them on four threads in
``build/protocol/``.

Message model
=============

``protocol/messages.m`` follows lookups as messages between the top and two banks. A lookup is
accepted into one of two translation registers, granted into a bank's input queue, and then
hits, misses into a new tracker entry, merges into a live entry, or ends early (a special
index or a bad format). Its result goes to the bank's level-1, level-2 or response queue,
from there to the top's holding queue of that level at the bank source or to the merge queue,
and the response leaves at the port. Misses pass through the top's miss queue to a fabric that
returns fills in any order, and a fill wakes every access that waits on its entry.

The arbiter keeps live counters for the six resources of the specification, section Flow
control (input entry, level-1
and level-2 output entries, response entry, pool slot and tracker entry). A bank returns each
credit into a return register, and a separate step adds the register to the counter, so a
credit is never visible in the cycle in which it frees. Each source keeps a registered copy
of whether each destination has the credits for a level-2 access, refreshed at any time from
the live counters, and offers its level-2 head when that copy shows credit or its level-1
queue is empty. A core reset may strike in any state. It clears every lookup, entry, queue
and counter, the fabric drops the requests that it holds, no fill is accepted until the top
is out of reset, and the banks leave reset before the top.

Every receiver asserts that it has room, so an access, result, response, miss or fill that
arrives at a full queue, or an access granted into a bank in reset, is an error. The
model checks the following:

* each arbiter counter, plus its return register, plus the credits owned by the lookups and
  entries of that bank, equals the resource (so no counter goes below zero or above its
  resource), and the same holds for the holding, merge, miss and fill credits;
* every unwoken pool waiter has a live entry, and no waiter is woken twice;
* a lookup is a single token that is never copied, so it returns at most one response, and
  the liveness property below makes it return exactly one;
* once a ghost flag stops new requests and resets, every state can still reach a state in
  which no lookup is in flight, and the verifier reports a state in which no rule is enabled.

The model is asynchronous, so a message may wait any number of steps. The liveness property
shows that a path to completion always exists, and it relies on the round-robin arbiter for
fairness.

Pipeline model
==============

``protocol/pipeline.m`` is one set of one bank, clocked cycle by cycle. An access waits in
the two-entry input queue, is picked by the input stage, reads tags and data in the next
cycle and reaches the extract stage in the cycle after. The input stage gives the SRAM port
to fill writes first, then to the tag write of a new allocation, then to replays and then to
queued accesses. A fill writes its sector in two cycles and sets the valid bit with the second
half.

The read stage decides the outcome. A way answers for the line of its claim if it has one and
for its tag otherwise, and claims come from live tracker entries, from pool accesses waiting on
the way, from a replay in the read stage, and from the allocation in the extract stage. A
sector whose valid bit is set in the way that answers for the line is a hit. A clear bit is a
merge when a live entry holds that sector, and otherwise a sector miss that takes a new entry
on the same way. A line that no way answers for takes the lowest unclaimed way as victim, and
an access that finds none waits in the pool for a wake-up. The allocation becomes visible in
the tracker as it leaves the extract stage, which also clears the way's valid bits, and the
tag is written in the next cycle.

The fabric returns a fill for any entry that has sent its miss, in any order and after any
delay, and it may once send a fill for an entry that is not live. The model checks the
following:

* a hit returns the data of its own line (every way-sector records which line's bytes it
  holds);
* no valid sector of a way holds another line than the one that the way answers for, and no
  line is held by two ways;
* every claim on a way names the same line, and a pending tag write has its claim;
* every fill waiter has a live entry for its own sector, so a fill to a live entry is
  consumed once and wakes its waiters;
* a fill to a dead entry is dropped, and a fill to a live entry is never dropped;
* a victim waiter that sleeps always has a wake-up still to come (a live entry whose fill
  will arrive, or a claimed way that will be released);
* the set can always empty again when no new accesses arrive (liveness).

Arrivals are optional rules, so new work could in principle rescue a hang in the liveness
property. The two invariants on waiters cover that gap, because each says that the wake-up
which a waiting access needs is already on its way.

Results
=======

Both models pass. The figures come from ``make model`` on four threads.

.. list-table::
   :header-rows: 1

   * - model
     - size
     - state bits
     - states
     - rules fired
     - time
   * - message
     - 2 banks, 2 lookups, 2 ports, depth 1 for input, level-1, level-2 and response,
       2 pool slots and 2 entries, holding, merge, miss and fill queues of 1
     - 118
     - 496,056
     - 2,850,409
     - 27 s
   * - pipeline
     - 1 set, 2 ways, 2 sectors, 3 lines, 3 accesses, 3 entries, input queue of 2, fill
       queue of 1
     - 129
     - 1,145,144
     - 7,525,961
     - 113 s

Each fix can be turned off by a constant, and ``make model-variants`` runs every such variant
and fails unless the verifier reports an error. The table lists the traces that those runs
print. Each one is a case that the top-level bench must reproduce in the run named.

.. list-table::
   :header-rows: 1
   :widths: 14 44 24 18

   * - constant set false
     - counterexample
     - verifier report
     - bench run
   * - PER_LEVEL_HOLD (R1)
     - Lookup A's level-1 access is bound for its own bank 1 and waits in bank 1's single
       holding register. Lookup B's level-1 access from bank 0 is granted into bank 1 and
       takes its only level-2 entry. B's level-2 result can leave only through the holding
       register that A holds, and A needs that entry.
     - deadlock
     - chain
   * - GRANT_ON_LIVE (S3)
     - A lookup's level-1 access hits in bank 0, so its response credit is in the return
       register. The sources' copy still shows credit, and a grant on that copy takes the
       response counter below zero.
     - arbiter counter below zero
     - chain
   * - RESERVE_RESPONSE (R4)
     - A level-0 access reads a special index and its response takes a response entry that
       the grant never reserved.
     - arbiter credits owned
     - special
   * - TOP_LEAVES_RESET_LAST
     - The top leaves the core reset before the banks, accepts a request and grants it into
       a bank that is still in reset.
     - access granted into a bank in reset
     - core_reset, reset_min
   * - CLAIM_BYPASS (R3)
     - Access A misses line 1 and allocates way 0. Access B to line 2 reads tags in the next
       cycle, does not see A's allocation in the extract stage and also takes way 0, so two
       entries claim one way for two lines.
     - claims of a way agree
     - misses
   * - VALID_BYPASS
     - Way 0 holds sector 1 of line 1. An access to line 2 allocates way 0, and in the next
       cycle the read stage sees way 0 answer for line 2 while sector 1 is still valid with
       line 1's bytes, so a read of line 2 sector 1 would hit on line 1's data.
     - no way holds two lines
     - misses
   * - TAG_WRITE_BESIDE_FILL
     - Lines 1 and 2 miss back to back, and the fill for line 2 returns at once. With the
       tag write behind fill writes, both halves of that fill are written first, the entry
       frees, and the tag write finds no line to write.
     - tag write without its entry
     - misses
   * - WAKE_ON_RELEASE (S2)
     - Lines 1 and 2 miss into both ways. Line 0 finds both ways claimed after the last fill
       to the set has been written, so once the two replays release the ways nothing is left
       to wake it.
     - a sleeping victim waiter has a wake-up to come
     - misses
   * - FILL_WAKE_ON_ENTRY
     - Access A misses line 1 sector 1. Access B to the same sector merges, and the second
       half of the fill completes in the cycle in which B enters the pool. B is not woken and
       its entry is gone.
     - every fill waiter has its entry
     - misses

Two further constants do not fail at these sizes. LEVEL2_FIRST set false (the level-1 head is
offered whenever there is one) passes with two lookups, because the loop that it breaks needs
a third lookup to fill a level-2 holding queue. WAKE_ON_ENTRY set false passes with two ways,
because one read per cycle means that a release in the cycle in which an access enters the
pool is never the last one. With four ways the last release can fall in that cycle, as in the
second review's case, so the RTL keeps both.

Decisions for the bank RTL
==========================

Writing the models forced these choices, and the bank RTL must follow them.

* A credit frees into a return register and reaches the arbiter's counter one cycle later.
  The sources' registered copy is only used to choose which level to offer, and a refused
  offer is offered again in the next cycle.
* An access that waits in the pool keeps its output and response credits, so a replay never
  waits for an output entry. A hit returns its pool slot and tracker entry as soon as it is
  known, a merge returns the entry at once, an early end returns the next-level entry and a next access
  returns the response entry.
* The read stage compares the tag with every live claim and with the allocation in the
  extract stage. A claimed way answers for the claim's line, whatever its tag SRAM still
  holds, and the allocation in the extract stage also masks that way's valid bits.
* The allocation reaches the tracker as it leaves the extract stage. In the same cycle the
  way's four valid bits are cleared, and the tag is written in the next cycle. The tag write
  uses only the tag macros, so it goes beside a fill write and never waits behind one. It
  takes the read slot of that cycle from replays and queued accesses.
* Fill writes have the data SRAMs first and take two cycles. No read is issued during those
  cycles, and the valid bit is set with the second half.
* A claim lasts until the last access waiting on the way has done its replay's tag read, so
  the victim choice cannot take the way between the replay's pick and its read. That read is
  the release.
* The wake-up of a completed fill covers the access that enters the pool in the same cycle
  with that entry, and the wake-up of a victim waiter covers both a release and a fill to its
  set in the cycle in which it enters the pool.
* A fill whose entry is not live when it reaches the head of the fill queue is dropped
  without a write.
* The top leaves the core reset after the banks, and no fill is taken while the top is in
  reset.

Faults in the specification
===========================

The specification, section Units, orders the input stage as fill writes, line allocations,
replays and queued accesses, and section Miss handling clears the four valid bits with the
tag write on the next free tag cycle. Taken together, these let both halves of a fill for a
new line finish before its tag write, which would then clear the new valid bit, and the entry
that holds the tag is free by then. The valid bits must be cleared when the claim reaches the
tracker, and the tag write must go beside the fill write, as decided above. Section Miss
handling also states the entry-cycle wake-up only for victim waiters. It must hold for fill
waiters as well, because a merge can reach the pool in the cycle in which its fill completes.
Finally, the allocation of the previous cycle must mask the valid bits of its way as well as
supply its line, which the specification does not say.

What the models leave out
=========================

An earlier version of the message model with three lookups ran for 15 minutes and explored
30 million states without finishing, so it was stopped and cut to two lookups. The loop that needs a third
lookup is therefore covered only by the bench run chain. The message model is not cycle
accurate. Credits that a bank holds for the top's queues return at once, hit, miss and merge
are chosen freely without addresses, the registered copy is a single bit per destination, and
the slot registers, commits, flushes and the AXI slave are not modelled. The pipeline model has
no levels and no output queues, and it takes the credits as given (every access has a tracker
entry). It does not model reset, flush or slot writes, it chooses the lowest unclaimed way as
victim, and it sends at most one fill for a dead entry. Neither model carries data values or
tags at their real widths.
