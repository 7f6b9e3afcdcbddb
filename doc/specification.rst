=============================================
Micromap array block cache: specification
=============================================

The micromap array block cache (``mmc``) answers opacity-micromap lookups for the two
ray-triangle intersection units of one streaming multiprocessor. A lookup is three dependent
reads through a 128 KB read-only cache split into eight banks. The top level holds the
request ports, the slot registers, the crossbar and the memory-fabric interface. The bank
partition (``mmc_bank``) is hardened once and placed eight times as ``u_bank0`` to
``u_bank7``. The kit is ASAP7. The block is signed off at 960 MHz and then taken to 1.0 GHz
by a timing ECO on the routed databases.

What is seen at the ports and registers, with every ordering rule, is given in the interface
specification.

Function
========

A request names a triangle, a micro-triangle, one of four array slots and a tag. The slot
supplies three base addresses and an offset, and the block makes three dependent reads:

==========  ===============================================  ====================================
level       address                                          what is read
==========  ===============================================  ====================================
0, index    A0 = INDEX_BASE + i x 2 or i x 4,                the micromap index v, 16 or 32 bits,
            i = (triangle + TRIANGLE_OFFSET) mod 2^32        signed
1, desc.    A1 = DESC_BASE + v x 8                           data offset (32 bits), subdivision
                                                             level (16), format (16)
2, state    A2 = DATA_BASE + data offset + (b >> 3),         the 1-bit or 2-bit state at bit
            b = u x bits, u = micro mod 4^level              p = b & 7
==========  ===============================================  ====================================

Addresses are 53-bit byte addresses and all sums wrap modulo 2^53. INDEX_BASE bits [1:0] and
DESC_BASE bits [2:0] are taken as 0, so an index or a descriptor never crosses a 16-byte word
and every access reads exactly one word of the cache. Format 1 stores one bit per
micro-triangle (transparent or opaque) and format 2 stores two bits (the four states). The
index values -1 to -4 are the special indices of the Vulkan opacity-micromap extension
(VK_EXT_opacity_micromap, chapter "Opacity micromap") and answer states 0 to 3 without
levels 1 and 2. A disabled slot, any other negative index, an unknown format or a level above
12 answers state 3 (unknown opaque). A slot can also be set to answer in two states (CONTROL
bit 3, ``two_state``). Every response of that slot then has its state bit 1 cleared, so
unknown transparent is returned as transparent and unknown opaque as opaque, the same folding
as the extension's forced two-state mode. The full rules are in the interface specification,
section Lookup function.

Example
-------

Slot 2 holds INDEX_BASE = 0x0_4010_0C00, TRIANGLE_OFFSET = 0x40, DESC_BASE = 0x0_4200_0000,
DATA_BASE = 0x0_4300_1000 and CONTROL = 0x1 (enabled, 16-bit indices). Port 0 receives
tag 0x1A5, slot 2, triangle 0x1D5 and micro 0x2C7.

#. i = 0x1D5 + 0x40 = 0x215, so A0 = 0x0_4010_0C00 + 0x42A = 0x0_4010_102A. Its line address
   is 0x80_2020, which hashes to bank 0, set 4, word 2. The two bytes there are 0x23 and 0x01,
   so v = 0x0123.
#. A1 = 0x0_4200_0000 + 0x123 x 8 = 0x0_4200_0918 (bank 6, set 2, word 1). The eight bytes
   are 40 2A 00 00 03 00 02 00, so the data offset is 0x2A40, the level 3 and the format 2.
#. u = 0x2C7 mod 64 = 7 and b = 14, so A2 = 0x0_4300_1000 + 0x2A40 + 1 = 0x0_4300_3A41
   (bank 2, set 14, word 4) and p = 6. The byte there is 0x4E, whose bits 7 and 6 are 01.

Port 0 answers tag 0x1A5 with state 1 (opaque), that is rsp0_data = 0x695. Note that the
three accesses land on three different banks, which is the usual case and the reason for the
crossbar.

Cache organisation
==================

A line is 128 bytes in four 32-byte sectors, the unit of a memory request. For a byte address
the line address is la = address[52:7], and

* bank = la[2:0] ^ la[10:8] ^ la[18:16],
* set = la[7:3],
* tag = la[45:8] (38 bits),
* word = address[6:4] (16 bytes), sector = address[6:5].

The hash spreads arrays with power-of-two strides over the banks. Each bank has four ways of
32 sets, so the cache holds 8 x 4 x 32 x 128 bytes = 128 KB.

============================  ==============  ==========================================
array                         per bank        use
============================  ==============  ==========================================
data, fakeram_256x128         4, one per way  address {set, word}, one 16-byte word
tag, fakeram_32x46            4, one per way  address set, data {8 zero bits, tag}
sector-valid flops            512             32 sets x 4 ways x 4 sectors
============================  ==============  ==========================================

Every access reads all eight macros of its bank in parallel at its set and word, compares the
four tags, checks the sector-valid bit and selects the way in the same cycle. The valid bits
are flops cleared by the core reset and by a flush, so no tag clear follows a reset, a fill
sets one bit without a read-modify-write, and the X that an idle or unwritten macro gives can
never make a hit. A fill writes its sector as two words in two cycles and sets the valid bit
after the second. The cache never writes memory and is not coherent. Memory is taken as
constant between flushes.

Units
=====

Top (``mmc``, estimate 19,000 cells):

=====================  =============================================================================
unit                   function
=====================  =============================================================================
request ports          west-edge input register and skid buffer per port, admission check against
                       slot commits and flushes
translation            at the spine centre, forms A0 and its bank (53-bit add), answers a disabled
                       slot at once
slot registers         four slots and their staging registers in the ``clk`` domain, commit and
                       flush control, lookups in flight counted per slot, the two-state bits
AXI4-Lite slave        in the ``axi_clk`` domain, carries transactions to the slot registers
crossbar               ten sources (two translation outputs, eight banks) to eight banks, a
                       round-robin arbiter, a 96-bit mux, the credit counters and room flags
                       per bank
holding queues         two per bank source (level 1 and level 2) and the source's offer
                       registers, beside the source's pins
response merge         per port at the spine centre, one merge queue per bank, then the west edge,
                       where each slot's two-state option is applied
miss merge             bank miss streams merged towards the east edge into one request stream
fill distribution      fills from the east edge along the spine to the bank that the id names, one
                       register stage per column
=====================  =============================================================================

Bank (``mmc_bank``, estimate 26,000 cells):

=====================  =============================================================================
unit                   function
=====================  =============================================================================
pin registers          every port but ``scan_en`` is registered at the pin
input stage            queue of INPUT_DEPTH accesses, gives the data macros to fill words and the
                       tag macros to tag writes, and reads for a replay or the queue head otherwise
tag and data arrays    four ways, tag compare and way select in the read cycle
miss tracker           MISS_ENTRIES entries, one sector in flight each, with its line, set and way
pool                   POOL_DEPTH waiting accesses, replayed after their fill
extract                selects the field from the word, adds the base from the shadow copy and
                       writes the next access or the response into the output queues
output queues          level-1 accesses, level-2 accesses and responses, kept apart
shadow copies          DESC_BASE, DATA_BASE, enable and index size of every slot
=====================  =============================================================================

MISS_ENTRIES sets the size of the partition and its sectors in flight. It was set once,
after the first synthesis, to the value from 8 to 24 whose cell count lies nearest 26,000.
That synthesis gave 18,894 cells at 16 entries and 20,409 at 24, so MISS_ENTRIES is 24, and
POOL_DEPTH and RESPONSE_DEPTH are 24 with it, since an entry is only live while an access
waits in the pool.

The plan's figures and the design's differ as follows. Nothing was padded or cut to meet
them.

============  ============  ===========================  ============================================
level         plan          measured                     reason
============  ============  ===========================  ============================================
bank          26,000        22,480 cells in synthesis,   even at 24 entries the tracker, pool and
                            8,874 of them registers;     queues take fewer cells than the estimate;
                            26,712 placed                placement adds the port buffers and the
                                                         hold buffers of the SRAM inputs
top           19,000        27,865 cells in synthesis,   the plan had two holding registers per bank
                            10,080 of them registers;    source, and the design has a queue of two
                            48,660 placed                entries per level and an offer register
                                                         beside each of the ten sources, which keep
                                                         the crossbar cycle to wire, arbiter and
                                                         mux; placement adds the spine's repeaters,
                                                         the clock trees and the hold buffers of
                                                         the ports and of the banks' outputs
all levels    about         262,356 placed               the two above, with the banks counted
              227,000                                    eight times; 207,705 in synthesis
============  ============  ===========================  ============================================

The synthesis figures are the sign-off runs' of release 1.0 (``mmc_bank`` and ``mmc``), and
the placed figures are counted in the routed base's DEF of release 1.1 (layout runs bank-11
and top-14 at 5cda9d2; 29,953 and 49,420 in release 1.0). Both leave out macros, and the
placed ones also fill, decap and tap cells, as sign-off counts them.

Miss handling
-------------

The tracker keeps one sector in flight per entry, and every tag read is compared with the
claims of the live entries and with the allocation in the extract stage. The outcomes are:

=================  =============================================================================
case               action
=================  =============================================================================
hit                valid tag and sector, the word goes to extract
sector miss        the line is present or claimed, a new entry requests the sector into that way
merge              the sector is in flight, the access joins its entry in the pool
line miss          a victim way is claimed at once with its four valid bits cleared, its tag is
                   written in the next cycle, and a new entry requests the sector. The victim
                   is the first empty unclaimed way of the set, counted from the way after
                   the bank's last claim, or the first unclaimed way if none is empty
victim wait        every way of the set is claimed, the access waits in the pool
=================  =============================================================================

Because the claim is compared on every tag read, an access to the old line of a claimed way
counts as a line miss and never reads the new line's data under the old tag. A claimed way
answers for the claim's line whatever its tag SRAM still holds, and the allocation in the
extract stage counts as a claim for the access just behind it. A hit needs a matching tag SRAM
as well as a valid bit, and the old tag stays in the SRAM until the way's valid bits have been
cleared, so a read of the new line never hits on a sector that the old line left valid (the
protocol models' VALID_BYPASS case).

The claim enters the tracker as the access leaves the extract stage, and the way's four valid
bits are cleared in the same cycle. We write the tag in the next cycle, where it takes the
read slot. The tag write uses only the tag macros and goes beside any fill word, so it never
waits behind a fill and a fill for the new line cannot set its valid bit before the tag is
written (the TAG_WRITE_BESIDE_FILL case).

A claimed way is never chosen as a victim until its last waiting access has read the tags in
its replay, and that read releases it. A waiting access is replayed through the input stage
after its fill has written both words of the sector and set the valid bit. An access in victim
wait is woken by a fill to its set and by the release of a claimed way of its set. Without the
release wake-up, four fills landing back to back could all pass before the waiting access
replays, and it would hang (see the design review, finding S2). A fill also wakes an access
that merges into its entry in the cycle in which the second word is written, because that
access enters the pool just then (the FILL_WAKE_ON_ENTRY case). A release is made in the
extract stage, where a victim waiter also enters the pool, so the two never share a cycle,
and a fill to the set in the cycle of entry wakes the waiter at once. A fill whose entry is
not live is dropped.

Wake-up and replay timing
-------------------------

A waiting access is woken by the events below and by nothing else. Each event also wakes an
access that enters the pool in the cycle in which the event takes place.

===============  ==========================================================================
waiter           woken by
===============  ==========================================================================
fill waiter      the second word of its own entry's fill, or its own entry into the pool
                 once that word has been written
victim waiter    the second word of any fill to its set, and the release of any entry of its
                 set
===============  ==========================================================================

A woken access is ready from the next cycle. In every cycle in which the input stage writes
neither a fill word nor a tag, it replays the ready access in the lowest-numbered pool slot,
ahead of the input queue, and an access that enters the pool takes the lowest free slot. An
access woken in cycle c therefore issues its replay in the first cycle from c + 1 on that has
no fill word, no tag write and no ready access in a lower slot. It reads the tags in the next
cycle and reaches the extract stage in the one after. In a bank with nothing else to do, that
is issue in c + 1 and extract in c + 3.

For example, four entries claim every way of a set, their waiters sit in pool slots 0 to 3,
and access V to a fifth line of the set finds no victim. V reaches the extract stage and
enters slot 4 in cycle c, in which the fill of the entry in slot 0 writes its second word.
Both are ready in c + 1. Slot 0 replays in c + 1, hits, and releases its entry at extract in
c + 3. V replays in c + 2, finds that way unclaimed at extract in c + 4 and claims it. Were V
not woken on entry, only the release would wake it, and it would claim the way in c + 6. Had
the waiters sat in slots 1 to 4 and V in slot 0, V would replay first in c + 1 and find every
way still claimed at extract in c + 3. The waiter then replays in c + 2 and its release at
extract in c + 4 wakes V again, so V claims the way in c + 7.

The testbench's misses run measures both orders in every bank from the ports, with V's request
swept so that it enters the pool before, with and after the fill's second word. The same run
checks that a release wakes no victim waiter of another set, with a hit timed to read in the
cycle after the release, which such a waiter's replay would take.

Flow control
============

Every handshake is valid/ready at the ports and credit-based inside. The top's arbiter for
bank k holds a credit for each resource of bank k that an access can need, and a grant takes
all of them at once. The bank returns each credit through its registered pins when the
resource frees, or when it turns out not to be needed. A bank therefore never receives an
access that it cannot finish, and no flag arrives a cycle late.

Credits after reset, for each bank:

==========================  =====================  ========  =================================
credit                      held by                count     taken by
==========================  =====================  ========  =================================
input queue entry           top arbiter            4         every grant
level-1 output entry        top arbiter            8         level 0
level-2 output entry        top arbiter            8         level 1
response entry              top arbiter            24        every grant
pool slot                   top arbiter            24        every grant
tracker entry               top arbiter            24        every grant
fill queue entry            top fill distribution  2         every fill sent to the bank
holding queue, each level   bank                   2         every access sent out
merge queue entry           bank                   4         every response sent out
miss queue entry            bank                   2         every miss sent out
==========================  =====================  ========  =================================

A grant takes, by the level of the access:

* level 0: an input entry, a level-1 output entry, a response entry, a pool slot and a
  tracker entry,
* level 1: an input entry, a level-2 output entry, a response entry, a pool slot and a
  tracker entry,
* level 2: an input entry, a response entry, a pool slot and a tracker entry.

The counts are the package's INPUT_DEPTH, LEVEL1_DEPTH, LEVEL2_DEPTH, RESPONSE_DEPTH,
POOL_DEPTH, MISS_ENTRIES, FILL_DEPTH, HOLD_DEPTH, MERGE_DEPTH and MISS_DEPTH. A hit returns
the pool slot and the tracker entry. A merge returns the tracker entry. An early end (a
special index, a bad format or level) returns the next-level entry, and a next access returns
the response entry. The input entry returns when the access leaves the input queue. An
access that waits in the pool keeps its output and response credits, so a replay never
stalls. With 24 response credits and 24 pool slots every pool slot can be waiting at once,
and each output queue lets a third of them wait at one level.

Deadlock freedom
----------------

Levels only ever increase, so we break every cycle of waiting by level and argue from
level 2 down.

* Responses always drain. The response ports have no ready, each merge queue frees one entry
  per cycle at its port, and every bank is served in turn.
* Fills always land. The fabric returns one fill per request, fill writes have first claim on
  the SRAMs, and the fill queue frees within two cycles.
* A level-2 access holds its response entry, pool slot and tracker entry from its grant. A
  hit finishes, a miss waits for a fill, and a victim wait ends when a claimed way of its set
  is released, because that way's accesses need only fills to replay.
* A level-1 access holds its level-2 output entry. Its next access goes to the level-2
  holding queue in the top, which is separate from the level-1 queue, so it is offered to
  its destination whatever the level-1 head is doing. Level-2 grants need only resources that
  the point above frees.
* A level-0 access depends on level-1 grants in the same way, and a port's translation
  stage depends on level-0 grants.

The separate holding queue per level is the fix for a level-1 offer that would otherwise
block its bank's level-2 traffic (see the design review, finding R1).

Choosing the level at a source
------------------------------

Each bank source offers one access per cycle. It offers the level-2 head when its destination
has credit for a level-2 access, and otherwise the level-1 head. The choice is made from the
source's own registered copy of every destination's room flag for a level-2 access, used only
as a hint. The arbiter grants only against its live credits, so an offer that the hint got
wrong is simply refused and offered again. No resource is taken by a refused offer, so the
argument above still holds.

The choice is made a cycle ahead. At the end of every cycle the source loads its offer
registers with a copy of the chosen head: a one-hot request per level that names the
destination, and the 96-bit access. A grant in that cycle pops the offered head, so the
source prepares the choice both with and without the grant, and the grant only picks one of
the two in front of the registers. The offered head stays in its queue until it is granted,
and the choice is made again in every cycle, so a refused level-1 offer gives way to a
level-2 access as soon as the hint allows it. A translation output has one level and no
choice. Its offer registers take a new access directly when they are free, and a queue of two
behind them holds the rest.

At each destination the arbiter is a one-hot round robin of two priority pickers, one over
the requests above the last winner and one over all of them. A request competes when the
room flag of its level is set. The three room flags (level 0, level 1, level 2) are
registers, loaded at the end of every cycle from the counters, the credits that the bank
returned in that cycle and that cycle's grant. Each flag says that every credit that an
access of its level may take is at least one. The winner's access goes through a one-hot
and-or mux to the bank's input register. The counters take each grant a cycle late and the
flags allow for it, so that only the flags wait for the grant.

Commits and flushes
-------------------

A write to a slot's CONTROL word commits the slot. The admission check holds that slot's new
requests, the commit waits until the slot has no lookup in flight, and then the slot
registers and the eight shadow copies change in the same cycle (``cfg_valid``). A flush holds
new requests on both ports and waits until no slot has a lookup in flight. It then clears
every sector-valid bit in every bank (``cfg_flush``) and commits the slot. Because every live
tracker entry has a waiting lookup, no fill can land after the clear. The flush is how
software makes the cache forget a rebuilt micromap (finding S1). A commit waits as long
as the fabric withholds ``mem_req_ready`` from a miss that a lookup in flight needs.

Two-state option
----------------

Each slot's ``two_state`` bit sits in the slot registers beside ``enable``, in the ``clk``
domain. A CONTROL write loads a pending copy with the other control bits, or the committed
value when ``wstrb[0]`` is 0, and the commit moves it into the committed register in the same
cycle as the rest of the slot. The banks need only the final state, so the shadow write does
not carry the bit, and the banks' extract stages and responses are the same with and without
the option.

We apply the option where a response leaves the block. The west-edge register of each port's
response merge holds the leaving response with its slot, and ``rspN_data`` takes state bit 1
from that register gated by the committed ``two_state`` of the same slot. That adds a 4:1
select and a gate after the register but no register stage, so the latency stays 19 cycles.
The path from the slot register to the port is timed against the port's 40% output budget.

The committed bit changes only at a commit, and a commit waits until the slot has no lookup in
flight. A lookup counts as in flight until its response has left the west-edge register, so
the slot's last response on each port still leaves under the old bit, and every lookup taken
after the commit is answered under the new one. The Commit rule of the interface
specification therefore holds for ``two_state`` without a copy of the bit travelling with the
lookup. A core reset clears the bit with the other slot registers, and an AXI reset leaves it
alone.

Pipeline and latency
====================

A lookup that hits all three levels without contention takes 19 cycles, against a bound of 20:

===========  ========================================================================
cycle        stage
===========  ========================================================================
0            request accepted into the west-edge register
1            carried to the spine centre
2            translation, level-0 access registered in the port's offer registers
3, 8, 13     crossbar, registered at the destination bank's input pins
4, 9, 14     input stage to the SRAM pins
5, 10, 15    SRAM read, tag compare and way select
6, 11, 16    extract, next access or response registered at the bank's output pins
7, 12        next access registered in the offer registers beside the source bank's pins
17           response to the merge at the spine centre
18           response to the west edge
19           response valid at the port
===========  ========================================================================

A bank's next access is written into its holding queue and offered from the offer registers
in the next cycle, so that the crossbar cycle starts at a register beside the source's pins and
not at the bank's output register with the bank's clock to pin and the first repeaters in
front of it. That costs one cycle at each of the two crossings between banks, 19 cycles in
all. A merge queue is still passed straight through when it is empty. The crossbar itself
stays a single cycle, because a second one would cost three more cycles and break the bound.

Crossbar timing
---------------

The longest crossbar path runs from a holding queue beside a west-column bank to the arbiter
of an east-column bank. The column pitch is 167 um (see Floorplan), so the wire is
3 x 167 um along the spine plus about 100 um across it, about 600 um. With BUFx12f repeaters
every 150 um on M6 at about 0.39 ps/um at SS, that wire takes 234 ps. The budget at 1.0 GHz
and SS, in ps:

=============================================  =======  =============  ===========
item                                           forward  grant loop     credit hint
=============================================  =======  =============  ===========
clock to output (SDFHx4)                       66       66             66
credit wire to the hint register, 600 um                               234
request wire, 600 um                           234      234
arbiter                                        120      120
select fan-out and 96-bit mux                  120
into the destination register                  40
grant wire back, 600 um                                 234
offer register select                                   60
setup                                          20       20             20
uncertainty, 3%                                30       30             30
OCV on data, and skew between partitions       65       40             40
total                                          695      804            390
=============================================  =======  =============  ===========

Both paths start at the offer registers and see only registers at the destination (the room
flags and the round-robin pointer), and the hint runs from a register at the destination to
one at the source. The level choice, which takes about 60 ps, is made a cycle ahead and stays
out of both paths. Without the hint the credit wire to the source and the choice would sit
inside the grant loop, which would then total 66 + 234 + 60 + 234 + 120 + 234 + 60 + 20 +
30 + 40 = 1,098 ps and fail (see the design review, finding S3). As budgeted, the loop keeps
196 ps of slack and the forward path 305 ps. At 960 MHz each path gains about 40 ps. Flat
timing across the hierarchy after routing is what proves these figures.

Bank port budgets
-----------------

Every bank port is registered at its pin, so each side of a port path has the other's cycle
to spare, and the latest arrival of an input and the required time of an output leave the
top 70% of the period. The earliest arrival of an input matters as much. A bank whose inputs
may change right at its registers' mean clock arrival needs hold buffers ahead of every input
register, and there are eight banks. The earliest arrivals, and the hold requirement of the
outputs, are therefore taken from the routed block rather than set to 0.

We time hold at FF in both modes twice. Flat through the routed top, we read the worst hold
slack through every pin of every bank. At the bank alone, with an earliest arrival of 0 at
every port, we read the worst hold slack at that port. Both read the same paths inside the
bank, so their difference is the earliest arrival that makes the bank alone see what the
block sees: the derated early arrival at the pin less the late clock arrival at the port
register, counted from the mean register arrival. The top's register trees and the banks'
trunk split at the clock port, so flat timing removes no clock pessimism below it. At FF the
5% derates on the two clock paths (about 240 ps to the top's registers and 270 ps to the
banks') come to about 25 ps against some 11 ps inside a bank, and the difference carries that
too, as well as the few ps by which hold inside a bank reads worse flat than alone. For an
output the difference is the hold requirement that the outside relaxes.

Each interface takes the worst difference over its pins, the eight banks and both modes, less
a guard of 15 ps for the clock trees of a rebuild (the top balances its register trees to the
banks' within 12 ps at SS), rounded down to 5 ps. Where that is below 0 the budget stays at 0.
At the crossbar, response and miss outputs that leaves the top to pad its side of the path,
since the top times the bank's outputs from the bank's own timing view and its hold repair
sees the early clock-to-output. Both modes take the same values in ps, since the scan flops
keep their hold check on D in the shift mode as well, and a share of the period would grow
ten times at the 10 ns shift clock. scan_in stays at 0 because banks 0 to 3 take it straight
from the top's ports. The bank's own hold repair still keeps 10 ps in hand at every end.

The differences below were read on the routed layouts of release 1.0 (``make port-budgets``
at commit a10d201), and again on the rebuilt block with these budgets, where every interface
kept its budget and the guard.

=================  =====================================  ===========  ==========  ======
interface          ports                                  release 1.0  rebuilt     budget
=================  =====================================  ===========  ==========  ======
crossbar input     acc_in_valid, acc_in_data              72.3         78.9        55
configuration      cfg_valid, cfg_data, cfg_flush         58.8         79.6        40
response credit    rsp_credit                             55.8         67.5        40
miss credit        miss_credit                            39.9         68.7        20
fill               fill_valid, fill_entry, fill_data      24.2         23.9        5
crossbar credit    acc_out_credit_level1, _level2         14.5         23.6        0
scan input         scan_in                                21.0         16.3        0
scan output        scan_out                               35.3         39.0        20
fill credit        fill_credit                            27.9         27.1        10
crossbar free      acc_in_free_*                          16.5         11.6        0
response           rsp_valid, rsp_data                    6.0          -0.2        0
miss               miss_valid, miss_data                  10.0         -3.3        0
crossbar output    acc_out_valid, acc_out_bank, _data     -19.0        -21.8       0
=================  =====================================  ===========  ==========  ======

The first seven rows are inputs, with the earliest arrival in ps after the mean register
arrival, and the rest outputs, with the hold requirement that the outside relaxes. Flat
timing through the banks, which ``make signoff`` runs as a check, is what proves the budgets.

SRAM read cycle
---------------

The macros have a single timing view (clock to ``rd_out`` 218 ps, input setup and hold
50 ps), which sign-off derates by 10%. The read cycle is therefore an estimate: 240 ps for the
macro, about 40 ps of wire to the compare logic, 120 ps for the 38-bit compare, 100 ps for the
way select, and 90 ps of setup, uncertainty and OCV, about 590 ps of 1,000. The 50 ps hold at
every SRAM input needs two to five buffers on each of the 764 macro inputs of a bank.

Throughput
----------

A lookup makes three crossbar accesses, so 1.8 lookups per cycle is 5.4 accesses per cycle
over eight banks, 0.68 of each bank's one access per cycle. The two response ports cap the
block at 2.0. The target holds for streams spread across banks, in which at every level each
port's consecutive lookups take the banks in turn. With hashed random addresses each
translation source meets a competitor at its bank in about 43% of cycles, and head-of-line
blocking at the crossbar inputs brings the figure to between 1.4 and 1.6 (see the design
review, finding R9). That figure is reported, not a target.

Clocks, resets and modes
========================

==========  ===========  ==============================================  ===========
clock       port         functional                                      scan shift
==========  ===========  ==============================================  ===========
core        ``clk``      1.04167 ns (960 MHz), 1.0 ns after the ECO       10 ns
AXI4-Lite   ``axi_clk``  twice the core period, rising edges aligned      10 ns
                         with every other ``clk`` rising edge
==========  ===========  ==============================================  ===========

The two clocks are synchronous and timed together, and data crosses between them with no
synchronizer. Both trees are built from one entry point so that the crossing needs no hold
repair. The exceptions are the two levels that a reset pin can change at any time, the core
reset seen by the AXI slave and the AXI command seen by the slot registers. Each passes a
two-flop data synchronizer (``mmc_sync``, no clear) in the domain that reads it, and no other
register of that domain reads the level. The modes
are ``func`` and ``shift``.

Each domain has its own reset, ``rst_n`` for the core and ``axi_rst_n`` for the AXI slave.
Both are active low, assert asynchronously and release synchronously. Each passes a
synchronizer (``mmc_reset_sync``) whose flops the pin clears at once, so the logic behind it is
held from the moment the pin falls, at power-up too, and not only from the second clock edge.
The logic itself then resets synchronously, because no ASAP7 scan flop has an asynchronous
reset. The reset synchronizers' flops, the bank's own among them, are the only flops with an
asynchronous clear, and they are left out of the scan chains.

Core reset
----------

The core synchronizer has three stages. Its last stage quiets the core ports, resets the top's
logic from the next edge and drives the banks' ``rst_n`` pins. Each bank passes its pin through a
two-stage synchronizer of its own, which the pin clears at once. When ``rst_n`` falls:

=================  ======================================================================
when               event
=================  ======================================================================
at once            synchronizer cleared, every core port quiet, the banks' synchronizers
                   cleared
next ``clk``       the top's logic and the banks' logic and output pin registers reset
edge
first ``axi_clk``  the slave's synchronizer takes the core reset
edge
third ``axi_clk``  the AXI slave reads the synchronized reset, its readies low just after
edge               this edge
=================  ======================================================================

Every core port is quiet from the fall (``req*_ready``, ``rsp*_valid``, ``mem_req_valid`` and
``mem_fill_ready`` low), because these outputs are gated by the synchronizer output. In
particular the block takes no fill during a core reset.

The AXI slave keeps its state through a core reset, so it must see the reset at one edge in
every register. The pin can clear the core synchronizer just before an ``axi_clk`` edge, and a
slave that read it directly could end a command at one register and miss the response at
another, leaving a transaction with no response. The slave therefore reads the core reset only
through an ``mmc_sync`` on ``axi_clk``. Counted from the first ``axi_clk`` edge after ``rst_n``
falls, the synchronizer's first stage takes the reset at edge 1 (edge 2 if the fall meets edge
1's setup window), and the slave reads it from edge 3 (edge 4). A transaction taken at that
edge or before, whose response is not yet presented, ends with SLVERR at the next edge, and R
carries data 0. The slot registers, already in reset, ignore its command.

Take a CONTROL write that waits for its commit when ``rst_n`` falls between ``axi_clk`` edges
0 and 1. The slot registers reset at the next ``clk`` edge and drop ``command_done``. At edge 3
the slave ends the command, raises ``bvalid`` with SLVERR and drops the command, whose fall
reaches the slot registers through their own synchronizer two ``clk`` edges later, about 8
``clk`` cycles after the pin fell and long before they leave reset. The fabric withdraws a fill that it offers and drops the requests that it
holds, and a fill taken before the fall is dropped with its entry (see the design review,
findings R6 and S5).

On release the top's grant logic leaves reset two cycles after the banks, so that no access
reaches a bank still in reset. Counted from the first edge that samples ``rst_n`` high, the
synchronizer's last stage rises at edge 3, each bank's own two-stage synchronizer releases at
edge 5 so that the banks run from edge 6, the grant logic runs from edge 8, and ``req*_ready``
rises at edge 8 at the latest, within 8 cycles of ``rst_n`` rising.

The minimum length is 16 ``clk`` cycles. The block alone needs only a cycle or two, because
assertion is immediate and the release chain then holds the top's logic in reset for seven
more edges, which is long enough for the slave to see the reset and for the command's fall to
reach the slot registers. The block is not alone, though. The
memory fabric shares ``rst_n`` and must drop the requests that it holds and withdraw a fill that
it offers before the block raises ``mem_fill_ready`` again, which it does eight edges after the
release. We allow the fabric a reset chain as long as the release chain inside the block, and
round up to 16 so that one reset pulse is also the 8 ``axi_clk`` cycles that the AXI reset needs.
A waiting commit is simply cleared with the slot registers, and the AXI side answers SLVERR
(finding S4).

AXI reset
---------

The AXI reset clears only the AXI slave. It takes effect as ``axi_rst_n`` falls, when every AXI
ready and valid output falls and the command to the slot registers drops. The slot registers
keep their state through an AXI reset, so they read the command only through an ``mmc_sync`` on
``clk``, and commit, start, the held fields and ``command_done`` all read that one register. The
synchronizer takes the fall at the first ``clk`` edge after ``axi_rst_n`` falls (the second if
the fall meets that edge's setup window), and its output falls one edge later. A commit taken
up to that edge takes effect as a whole in the top and in every bank, and from the next edge a
waiting commit is cancelled, whose held requests then go on with the old slot values and get
no B response (finding S4). A staging write stores its own data or nothing.

The same synchronizer carries every command. It starts three ``clk`` edges after the
``axi_clk`` edge that raised it, and ``command_done`` falls three ``clk`` edges after the
command falls. The slave's command fields are set with the command and held until the slave
has seen ``command_done`` fall, so the slot registers' copy of them, which follows the fields
only while the synchronized command is low, never changes while a command is seen. The minimum length
is 8 ``axi_clk`` cycles. Counted from the first ``axi_clk`` edge that samples ``axi_rst_n``
high, the slave raises its readies at edge 3 at the earliest, so a transfer presented at once
is taken at edge 4. As for the core reset we allow the AXI master a chain as long again and
round up.

Resets together
---------------

Both resets together clear everything, and the AXI reset wins at the AXI ports, so an AXI
transaction accepted before them ends with no response at all. The AXI slave accepts
nothing until both resets are over. Either may be released first. With only the AXI reset
released, the slave stays quiet until the core is out of reset, and with only the core
released, lookups run with every slot disabled.

Scan
====

Every flop is a scan flop, and the clock gates are ICG cells whose test enable is
``scan_en``. A shift opens every clock gate and loads every register, so the registers hold no
functional state from the rise of ``scan_en`` until the core reset that follows. The RTL's
assertions are off over that span. A register set by ``scan_en`` and cleared by the pin's
reset (``shifted``, in the top and in each bank) tells them so, and synthesis removes it
because only assertions read it. A chain never mixes clock domains and never ends on a synchronizer's first
flop. ``scan_en`` is not registered at the partition's pins.

================  ========  =========================================================
level             chains    contents
================  ========  =========================================================
``mmc_bank``      4         the bank's flops, all on ``clk``
``mmc`` 0 to 15   16        chain j runs through bank j/4, chain j%4, then bank
                            j/4 + 4, chain j%4
``mmc`` 16 to 18  3         the top's own ``clk`` flops
``mmc`` 19        1         the top's ``axi_clk`` flops
================  ========  =========================================================

Banks k and k + 4 share a column and face each other across the spine, so the join between
them is short. The join is made in the top's RTL. The bank's ``scan_out`` and the top's
``scan_out[19:16]`` are tied to 0 in the RTL until the flow stitches the chains. If the
banks hold about 36,000 of the some 40,000 flops, a joined chain holds about 2,250 flops and
a full load at 100 MHz takes about 23 us.

Floorplan
=========

Partition
---------

The macros of one bank take 4 x 16.72 x 84 um2 plus 4 x 6.08 x 11.2 um2, that is 5,890 um2,
and 26,000 cells at about 0.15 um2 take 3,900 um2. At the starting utilization of 56% the
bank needs 9,790 / 0.56 = 17,480 um2. We choose 157 x 112 um (17,584 um2, 55.7%), wide along
the spine so that the ports have the long edge. The hold buffers of the SRAM inputs come at
placement and count in the placed figure, not the starting one. With five buffers an input
they add about 570 um2, which would take the placed utilization to 59%.

Inside a bottom-row bank the four data SRAMs stand flush with the south edge, 84 um tall, in
two face-to-face pairs (MY and R0). Every fakeram pin is on one vertical edge, so each pair's
pins face a channel between its two macros, and the channel carries the 534 signal pins of
the pair up to the logic. The pairs sit against the west and east edges, and the
miss tracker and the pool fill the space between them. The band of 28 um along the spine
edge holds the port registers, the queues and the input stage, and the tag SRAMs sit in it
beside the compare logic. Halos around the macros leave room for the hold buffers.

All 670 pins are on the spine-facing edge, on M5. The partition routes up to M6 and
leaves M7 to the top.

Top
---

The banks stand in two rows of four around a central spine that runs the full width of the
die. The die width is four partitions, three channels of 10 um and two edge margins of 5 um,
4 x 157 + 30 + 10 = 668 um. The height is two rows, the spine and the margins,
2 x 112 + 100 + 10 = 334 um, which gives the required 2:1. If the bank needs a margin
between its outline and its rows, the channels and the spine give up that width and height.

The spine height is set by wires, not cells. About 1,700 horizontal signals cross its centre:
ten crossbar sources of about 105 wires, the 262-bit fill bus, the miss streams of the four
western banks and the responses. M2 is the cells' pin layer and too resistive for long runs,
so only M4 (pitch 48 nm) and M6 (pitch 64 nm) count. In 100 um they give 2,083 + 1,563 =
3,646 tracks, about 3,400 after the straps, so the signals take half of them. The 74 um spine
of the first plan gave about 2,530 usable tracks, two thirds full (see the design review,
finding R11).

=====================  ==============================================================
item                   placement
=====================  ==============================================================
bottom row             ``u_bank0`` to ``u_bank3`` west to east, R0, pins on the north edge
top row                ``u_bank4`` to ``u_bank7`` west to east, MX, pins on the south edge
column pitch           167 um (157 um partition and 10 um channel)
request and response   west edge, centred on the spine
memory fabric          east edge, centred on the spine
AXI4-Lite, clocks,     south edge, around the middle channel
resets and scan
AXI slave              at the spine end of the middle channel
slot registers and     spine centre
translation
=====================  ==============================================================

The ``clk`` and ``axi_clk`` pins enter at the south end of the middle channel. The top builds
a balanced trunk along the spine with one tap at each partition's clock pin, which sits at
the middle of the partition's spine edge.

Power
=====

The partition's grid runs M1 and M2 rails with M5 and M6 straps, and its supply pins are its
M6 straps. The top adds M7, M8 and M9, with a pair of both rails on M7 every 5.4 um and an M8
strap over every partition strap, and is fed by the chip's bump pads on its M9 straps
(integration notes, section Power). The static IR-drop limit of 3% per rail is shared as 1% inside a
bank and 2% at the top, 6.3 mV and 12.6 mV at 0.63 V, since the drops of the two levels add.

The macros take 6 mW per data SRAM and 2 mW per tag SRAM, 32 mW a bank and 256 mW in all. The
clock on some 40,000 scan flops adds about 50 mW at 1.0 GHz, and the logic adds the rest. We
sized the grid for about 450 mW (714 mA at 0.63 V, about 2 W/mm2 over the die) until the
sustained workload gave the activity. The workload then gave 517 mW at 960 MHz, 62 mW in each
bank (sign-off run ``mmc`` at 40390fd), and the grid over the banks is sized for that.

Vt use and the ECO
==================

LVT is the main flavour for flops, clock buffers and logic. RVT is used off the critical
paths. SLVT is kept to 15% of the cells of each level in the base, so that the ECO has room
under the limit of 25%.

The ECO may change at most 4% of a level's instances over all its rounds together, counted
against the frozen netlist: about 760 instances at the top and 1,040 in a bank. At the top
that is fewer than the crossbar's 768 destination bits, so the ECO cannot rebuild a whole path
group, and the base must already be close to 1.0 GHz. The base is therefore signed off at
960 MHz, but synthesis, placement, the clock tree and routing repair against 1.0 ns. Every
round re-times the routed, extracted databases at 1.0 GHz, repairs by resizing, Vt swaps,
buffers and moves, and is proved equivalent to the frozen netlist. From the first placement
we track the endpoints with less than 42 ps of slack at 960 MHz (1,041.7 - 1,000 ps), which
are the ones that the ECO must mend.

Protocol model results
======================

The message and pipeline models of the credits, the miss tracker and the pool are described
in the protocol document.
