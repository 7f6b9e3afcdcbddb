===================================================
Micromap array block cache: interface specification
===================================================

This document gives what is seen at the ports and registers of ``mmc`` and at the ports of
the bank partition ``mmc_bank``. It is the reference for the testbench. How the block is
built is explained in the specification.

Ports
=====

Every port is synchronous to the clock given. The budget is the share of that clock's period
taken outside the block, as input or output delay. No output depends combinationally on an
input, and a handshake takes place at a rising edge of the port's clock at which valid and
ready are both high.

=========  ==================  =====  ===  ======  ===========  ========================
group      name                width  dir  edge    clock        budget
=========  ==================  =====  ===  ======  ===========  ========================
request    ``req0_valid``      1      in   west    ``clk``      40%
request    ``req0_ready``      1      out  west    ``clk``      40%
request    ``req0_data``       72     in   west    ``clk``      40%
request    ``req1_valid``      1      in   west    ``clk``      40%
request    ``req1_ready``      1      out  west    ``clk``      40%
request    ``req1_data``       72     in   west    ``clk``      40%
response   ``rsp0_valid``      1      out  west    ``clk``      40%
response   ``rsp0_data``       16     out  west    ``clk``      40%
response   ``rsp1_valid``      1      out  west    ``clk``      40%
response   ``rsp1_data``       16     out  west    ``clk``      40%
fabric     ``mem_req_valid``   1      out  east    ``clk``      50%
fabric     ``mem_req_ready``   1      in   east    ``clk``      50%
fabric     ``mem_req_data``    56     out  east    ``clk``      50%
fabric     ``mem_fill_valid``  1      in   east    ``clk``      50%
fabric     ``mem_fill_ready``  1      out  east    ``clk``      50%
fabric     ``mem_fill_id``     8      in   east    ``clk``      50%
fabric     ``mem_fill_data``   256    in   east    ``clk``      50%
AXI        ``axil_awvalid``    1      in   south   ``axi_clk``  50% of the AXI period
AXI        ``axil_awready``    1      out  south   ``axi_clk``  50% of the AXI period
AXI        ``axil_awaddr``     8      in   south   ``axi_clk``  50% of the AXI period
AXI        ``axil_wvalid``     1      in   south   ``axi_clk``  50% of the AXI period
AXI        ``axil_wready``     1      out  south   ``axi_clk``  50% of the AXI period
AXI        ``axil_wdata``      32     in   south   ``axi_clk``  50% of the AXI period
AXI        ``axil_wstrb``      4      in   south   ``axi_clk``  50% of the AXI period
AXI        ``axil_bvalid``     1      out  south   ``axi_clk``  50% of the AXI period
AXI        ``axil_bready``     1      in   south   ``axi_clk``  50% of the AXI period
AXI        ``axil_bresp``      2      out  south   ``axi_clk``  50% of the AXI period
AXI        ``axil_arvalid``    1      in   south   ``axi_clk``  50% of the AXI period
AXI        ``axil_arready``    1      out  south   ``axi_clk``  50% of the AXI period
AXI        ``axil_araddr``     8      in   south   ``axi_clk``  50% of the AXI period
AXI        ``axil_rvalid``     1      out  south   ``axi_clk``  50% of the AXI period
AXI        ``axil_rready``     1      in   south   ``axi_clk``  50% of the AXI period
AXI        ``axil_rdata``      32     out  south   ``axi_clk``  50% of the AXI period
AXI        ``axil_rresp``      2      out  south   ``axi_clk``  50% of the AXI period
clock      ``clk``             1      in   south
clock      ``axi_clk``         1      in   south
reset      ``rst_n``           1      in   south   none         asynchronous, active low
reset      ``axi_rst_n``       1      in   south   none         asynchronous, active low
test       ``scan_en``         1      in   south   ``clk``      50%
test       ``scan_in``         20     in   south   see Scan     50%
test       ``scan_out``        20     out  south   see Scan     50%
=========  ==================  =====  ===  ======  ===========  ========================

``clk`` runs at 1.04167 ns (960 MHz) and at 1.0 ns after the ECO. ``axi_clk`` runs at twice
that period, and its rising edges coincide with every other rising edge of ``clk``. In scan
shift both run at 10 ns.

Requests and responses
======================

==========  ==============  ============================================
field       bits of data    meaning
==========  ==============  ============================================
tag         [71:58]         returned with the response, not checked
slot        [57:56]         array slot, 0 to 3
triangle    [55:24]         triangle index, unsigned
micro       [23:0]          micro-triangle index, unsigned
==========  ==============  ============================================

A request is taken when ``reqN_valid`` and ``reqN_ready`` are both high, and
``reqN_data`` must then be stable. A requester may lower ``reqN_valid`` or change
``reqN_data`` until the request is taken. The response goes out on the port that took the request,
as ``rspN_data`` = {tag[13:0], state[1:0]} with ``rspN_valid`` high for one cycle. Responses
have no ready. Each port gives at most one response per cycle, and responses leave in any
order, so the requester matches them by tag. Two lookups in flight with one tag are answered
independently. Every request gets exactly one response, unless a core reset takes effect
before the response has appeared, and then it gets none.

=======  ====================
state    meaning
=======  ====================
0        transparent
1        opaque
2        unknown transparent
3        unknown opaque
=======  ====================

Lookup function
===============

Addresses are 53-bit byte addresses, and every sum below is taken modulo 2^53. The slot
values are those of the request's slot (see Registers).

#. If the slot is not enabled, the state is 3 and no memory is read.
#. i = (triangle + TRIANGLE_OFFSET) mod 2^32, unsigned. The index address is
   A0 = INDEX_BASE + 2i for 16-bit indices (index_size 0) or INDEX_BASE + 4i for 32-bit
   indices, with INDEX_BASE bits [1:0] taken as 0.
#. The index v is the little-endian 16-bit or 32-bit value at A0, signed (a 16-bit index is
   sign-extended). For v = -1, -2, -3 or -4 the state is -v - 1 and the lookup ends. Any other
   negative v gives state 3. Otherwise the descriptor address is A1 = DESC_BASE + 8v, with
   DESC_BASE bits [2:0] taken as 0.
#. The descriptor is the 8 bytes at A1, little-endian: bytes 0 to 3 the data offset
   (unsigned), bytes 4 and 5 the subdivision level, bytes 6 and 7 the format. Format 1 has one
   bit per micro-triangle, format 2 has two. Any other format, or a level above 12, gives
   state 3.
#. u = micro mod 4^level (level 0 gives u = 0), and b = u x bits per micro-triangle. The state
   byte is at A2 = DATA_BASE + data offset + (b >> 3), and p = b & 7.
#. Format 1 gives state 1 if bit p of the byte is 1, else 0. Format 2 gives bits p + 1 and p
   of the byte as the state.

Two-state option
----------------

While the slot's ``two_state`` bit (CONTROL bit 3) is 1, the state that the rules above give
is returned with its bit 1 cleared, so 2 is returned as 0 and 3 as 1. This holds for every
response of the slot, whatever gave the state: a state read from memory, a special index -1 to
-4, any other negative index, a bad format or level, or a disabled slot, which then answers 1.
The option changes only the returned state. The slot reads the same memory as without it, and
a disabled slot still reads none. The lookup of the specification's example answers 1 either
way, and a triangle whose index is -3 answers 0 instead of 2.


The specification, section Function, works one lookup through with concrete addresses. A
lookup reads at most one 16-byte word at each level, and reads nothing but those words.

Memory fabric
=============

================  ========  ===================================================
signal            bits      meaning
================  ========  ===================================================
mem_req_data      [55:53]   bank that asks
                  [52:48]   tracker entry of that bank
                  [47:0]    sector address, byte address [52:5]
mem_fill_id       [7:5]     bank of the request being answered
                  [4:0]     its entry
mem_fill_data     [255:0]   the 32-byte sector, byte k at bits [8k+7:8k]
================  ========  ===================================================

Both channels are valid/ready. Valid and data stay stable until ready, on the block's side
and on the fabric's. The fabric accepts requests in any order and at any rate, and returns
exactly one fill per request, with the request's {bank, entry} as its id, in any order and
after any delay. The block may withhold ``mem_fill_ready``, and the fabric then holds valid,
id and data.

The block asks for at most MISS_ENTRIES (24) sectors per bank at a time, with entries 0 to
MISS_ENTRIES - 1, and never has two requests in flight for one sector. It never writes
memory. A fill whose id names an entry that is not live is accepted and dropped.

A bank keeps at most LEVEL1_DEPTH (8) lookups waiting at level 0 and LEVEL2_DEPTH (8) at
level 1, and while that many wait, later accesses of that level to the bank, hits included,
wait for a fill.

The fabric port is in the core reset domain. While the core reset is in effect,
``mem_req_valid`` and ``mem_fill_ready`` are 0. The fabric must then drop the requests that it
holds, withdraw any fill that it is offering, and return no fill for a request made before the
reset.

Registers
=========

The slot registers are written and read through the AXI4-Lite slave. Data is 32 bits, the
byte address is 8 bits, and address bits [1:0] are ignored. Slot s occupies 0x20 s to
0x20 s + 0x1C:

=======  ===================  ======  =========================================  =====
offset   name                 access  bits                                       reset
=======  ===================  ======  =========================================  =====
0x00     ``INDEX_BASE_LO``    RW      [31:0] INDEX_BASE[31:0], staged            0
0x04     ``INDEX_BASE_HI``    RW      [20:0] INDEX_BASE[52:32], staged           0
0x08     ``TRIANGLE_OFFSET``  RW      [31:0], staged                             0
0x0C     ``CONTROL``          RW      see below, commits the slot                0
0x10     ``DESC_BASE_LO``     RW      [31:0] DESC_BASE[31:0], staged             0
0x14     ``DESC_BASE_HI``     RW      [20:0] DESC_BASE[52:32], staged            0
0x18     ``DATA_BASE_LO``     RW      [31:0] DATA_BASE[31:0], staged             0
0x1C     ``DATA_BASE_HI``     RW      [20:0] DATA_BASE[52:32], staged            0
=======  ===================  ======  =========================================  =====

=====  ==============  =====================================================  =====
bit    field           meaning                                                reset
=====  ==============  =====================================================  =====
0      ``enable``      the slot answers lookups from memory                   0
1      ``index_size``  0 for 16-bit indices, 1 for 32-bit                     0
2      ``flush``       write 1 to clear the whole cache with this commit,     0
                       reads 0
3      ``two_state``   1 to answer every lookup of the slot with state bit    0
                       1 cleared (see Two-state option)
31:4   reserved        reads 0, writes ignored                                0
=====  ==============  =====================================================  =====

Bits [31:21] of the HI words read 0 and ignore writes. Addresses 0x80 to 0xFF are unmapped:
writes are ignored and reads return 0, both with OKAY. The reset values are set by the core
reset, and the AXI reset leaves them alone.

Writes to the base and offset words go to staging registers, and reads of those words return
the staged value. Reads of CONTROL return the committed ``enable``, ``index_size`` and
``two_state``, so a slot committed with CONTROL = 0xB reads 0xB and one written with 0xD (a
flush) reads 0x9. Every write to CONTROL commits the slot, whatever its byte strobes. A byte
whose ``wstrb`` bit is 0 is left unchanged in every register, so a CONTROL write with
``wstrb[0]`` = 0 commits the staged words and keeps the committed ``enable``, ``index_size``
and ``two_state``, without a flush.

Commit
------

A commit makes the staged words and the new control bits the slot's values in one cycle,
in the top and in every bank. While it is pending, the slot's new lookups are held. A port
whose next request names the slot lowers ``reqN_ready`` and keeps its later requests behind
it, while the other port goes on with requests for other slots. The commit waits until the
slot has no lookup in flight, takes effect, and only then is the write's B response (OKAY)
sent. Every lookup uses either the old or the new values of its slot as a whole. A lookup
taken after the B response uses the new values, and one taken before it may use either.
``two_state`` is one of these values, so a response has its state bit 1 cleared exactly when
the values that its lookup used have ``two_state`` set. In particular a lookup taken before
the CONTROL write was taken (its AW and W handshake) is answered under the old ``two_state``, even when its response
is the slot's last one before the commit.

A commit can wait as long as the fabric withholds ``mem_req_ready``, because a lookup in
flight may need a sector.

Flush
-----

A CONTROL write with bit 2 set is a flush. New requests on both ports are held, the flush
waits until no slot has a lookup in flight, every sector of every bank is made invalid, and
the slot then commits as above. A lookup taken after the B response reads memory as it was
at the flush. Software must flush after it rewrites memory that any slot reads.

AXI4-Lite slave
---------------

The slave handles one transaction at a time, from the handshake of its address until the
handshake of its response. It takes a write when ``awvalid`` and ``wvalid`` are both high,
raising ``awready`` and ``wready`` in the same cycle. It takes a read when ``arvalid`` is high
and no write can be taken, so a write and a read pending together are served write first.
Writes to staging registers and reads answer OKAY without waiting for the core. ``bresp`` and
``rresp`` are OKAY (0) except after a core reset (SLVERR, 2).

Ordering and races
==================

Wherever two requests can meet on one address or resource, the outcome is as follows. Where
the table says the order is free, the testbench must accept every order.

========================================  ======================================================
case                                      outcome
========================================  ======================================================
two lookups on one sector                 both answered from the same bytes, responses in any
                                          order, at most one memory request for the sector
miss merging into an entry in flight      no second memory request, both lookups answered
                                          after the fill, in any order
fill racing a tag read of its sector      the lookup either hits or joins the entry and is
                                          replayed, with the same answer and no second request
line replaced, old and new line read      each address returns its own line's bytes
slot commit with lookups in flight        as in Commit: old or new values as a whole, new
                                          ones for lookups taken after the B response
flush with lookups in flight              they finish from the old cache contents
both ports on one bank                    both served by the bank's round-robin arbiter, the
                                          order is free, no lookup is lost when its response
                                          queue is full
responses of one port                     in any order, at most one per cycle
responses of the two ports                independent, one per cycle on each
request for a slot whose commit waits     held at its port, later requests of that port wait
                                          behind it
request during a flush                    held on both ports until the flush has committed
request for a disabled slot               state 3 (1 with ``two_state``), no memory read
two CONTROL writes                        the second is taken after the first's B response
read of a base word after a write         the staged value
AXI read and write pending together       write first, one transaction at a time
write to an unmapped address              ignored, OKAY, no commit
read of an unmapped address               0, OKAY
partial ``wstrb``                         only the strobed bytes change, CONTROL commits anyway
fills of one bank                         accepted in any order
fill for an entry that is not live        accepted and dropped
========================================  ======================================================

Resets
======

Both resets assert asynchronously and release synchronously. As soon as a reset pin falls,
the stages of its synchronizer clear, and the ports that the reset quiets go low without
waiting for a clock edge, so no port takes a transfer after the fall. The logic behind them is
reset from the next edge of its clock. The release passes through the synchronizer, three
``clk`` stages for the core reset and two ``axi_clk`` stages for the AXI reset. Each bank passes
the core reset through two more stages of its own, and the top's own logic leaves reset two
edges after the banks, so that no access reaches a bank still in reset. A transfer taken at an
edge before the pin fell was taken before the reset.

The AXI ports are the exception under the core reset, because the slave reads the core reset
through a two-flop synchronizer on ``axi_clk``. Counted from the first ``axi_clk`` edge after
``rst_n`` falls, the slave sees the core reset at edge 3, or at edge 4 if the fall meets the
setup window of edge 1. A transfer taken at that edge or before ends with SLVERR, and from just
after that edge ``axil_awready``, ``axil_wready`` and ``axil_arready`` are 0 until the slave sees
the core out of reset, two or three ``axi_clk`` edges after the core's own release. The AXI
slave itself is not cleared by the core reset. A transfer that it takes before it sees the reset
finds the slot registers already in reset, so it changes none of them, and the slave ends it
with SLVERR, long before the core leaves reset.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * -
     - core reset (``rst_n``)
     - AXI reset (``axi_rst_n``)
   * - minimum length
     - 16 ``clk`` cycles
     - 8 ``axi_clk`` cycles
   * - clears
     - every lookup, queue, valid bit, credit, tracker entry, staging and slot register and
       bank copy
     - the AXI slave only
   * - ports held low
     - ``req*_ready``, ``rsp*_valid``, ``mem_req_valid``, ``mem_fill_ready``,
       ``axil_awready``, ``axil_wready``, ``axil_arready``
     - every AXI ready and valid output
   * - lookups taken before
     - lost, no response
     - go on untouched
   * - AXI transaction taken before
     - exactly one response, SLVERR (B, or R with data 0), unless its response is presented
       before the slave sees the reset, which then stays as it is
     - ended without a response, and a write taken before may or may not have reached its
       register
   * - commit waiting
     - cleared with the slot registers, SLVERR
     - cancelled from the third ``clk`` edge after the fall (the fourth if the fall meets an
       edge's setup window), the slot keeps its old values, its held requests go on with
       them, no B response. A commit taken before then stands as a whole, in the top and in
       every bank
   * - fill offered
     - not taken, the fabric withdraws it
     - not affected
   * - first cycle after
     - ``req*_ready`` rises within 8 ``clk`` cycles after ``rst_n`` rises, every slot is
       disabled with ``two_state`` 0, so lookups answer state 3 without memory reads
     - an AXI transaction is served normally, staging registers read as they were

A commit that took effect before the slot registers see the AXI reset stands, without a B
response. A staging write taken before the AXI reset stores its own data or nothing. With both resets asserted, the core reset's effects hold and the AXI
reset's rule wins at the AXI ports, so no response follows. The slave takes no transaction
until both resets are over, and either may be released first. A fill offered in the first
cycle after the core reset can only be for no live entry, and is dropped if it is taken.

Latency and throughput
======================

The latency of a lookup is the number of ``clk`` edges from the edge that takes the request
to the edge that sets ``rspN_valid`` for its response. For example, a request taken at edge
100 whose response is registered at edge 117, so that the requester first samples
``rspN_valid`` high at edge 118, has a latency of 17. A lookup that hits at all three levels
without contention has a latency of at most 20 (19 by design). The testbench measures it on
single lookups with nothing else in flight.

Throughput is the number of responses on both ports over a window of ``clk`` cycles, divided
by the cycles in the window. It is at least 1.8 lookups per cycle on an all-hit stream spread
across banks, measured after a warm-up in which every line of the stream has been filled,
with ``req0_valid`` and ``req1_valid`` high in every cycle. Spread across banks means that at
every level each port's consecutive lookups take the banks in turn, from any start bank per
level and port. The testbench reports the worst figure over a sweep of start banks that
includes every pair of level streams meeting at one bank, which they do when their start banks
differ by 5 for each level between them (modulo 8), because a lookup's levels reach the
crossbar 5 cycles apart. The figure for hashed random addresses is measured the same way and
is not a target.

Scan
====

In scan shift ``scan_en`` is high and both clocks run at 10 ns. A shift leaves every register
undefined from the rise of ``scan_en`` until both resets have been applied, so both resets must
follow a shift before any functional use. Chains 0 to 18 are clocked by
``clk`` and chain 19 by ``axi_clk``. Chain j below 16 runs through bank j/4, chain j%4, and
then bank j/4 + 4, chain j%4. Chains 16 to 18 hold the top's own ``clk`` flops. In the RTL
``scan_out[19:16]`` and the banks' ``scan_out`` are 0 until the flow stitches the chains.

Partition ports
===============

Every ``mmc_bank`` port except ``scan_en`` is registered at its pin inside the bank, so the
crossbar cycle is wire, arbiter and mux alone. Every valid is high for one cycle per item. An
access is 96 bits: {level[1:0], port, tag[13:0], slot[1:0], address[52:0], aux[23:0]}. Aux
holds micro at levels 0 and 1, and at level 2 the format bit (1 for 4-state) at aux[3] and p
at aux[2:0], other bits 0.

.. list-table::
   :header-rows: 1
   :widths: 14 38 12 36

   * - group
     - signals
     - direction
     - meaning
   * - crossbar in
     - ``acc_in_valid``, ``acc_in_data[95:0]``
     - top to bank
     - one granted access per cycle at most
   * - credits
     - ``acc_in_free_input``, ``acc_in_free_level1``, ``acc_in_free_level2``,
       ``acc_in_free_response``, ``acc_in_free_pool``, ``acc_in_free_entry``
     - bank to top
     - count of credits freed this cycle, 0 or 1 for input (1 bit), 0 to 2 for the
       others (2 bits each)
   * - accesses out
     - ``acc_out_valid``, ``acc_out_bank[2:0]``, ``acc_out_data[95:0]``
     - bank to top
     - next access (level 1 or 2) and its destination bank
   * - out credits
     - ``acc_out_credit_level1``, ``acc_out_credit_level2``
     - top to bank
     - one entry of the top's holding queue of that level freed
   * - responses
     - ``rsp_valid``, ``rsp_data[18:0]``
     - bank to top
     - finished lookup {port, slot[1:0], tag[13:0], state[1:0]}
   * - response credit
     - ``rsp_credit``
     - top to bank
     - one entry of this bank's merge queue freed
   * - misses
     - ``miss_valid``, ``miss_data[52:0]``
     - bank to top
     - sector request {entry[4:0], sector[47:0]}
   * - miss credit
     - ``miss_credit``
     - top to bank
     - one entry of the top's miss queue for this bank freed
   * - fills
     - ``fill_valid``, ``fill_entry[4:0]``, ``fill_data[255:0]``
     - top to bank
     - a sector for a tracker entry
   * - fill credit
     - ``fill_credit``
     - bank to top
     - one entry of the bank's fill queue freed
   * - slots
     - ``cfg_valid``, ``cfg_data[107:0]``, ``cfg_flush``
     - top to bank
     - shadow write of one slot {slot, enable, index_size, DESC_BASE, DATA_BASE}, and
       the flush, which clears every sector-valid bit. ``two_state`` is not sent, and a
       bank's ``rsp_data`` carries the state before the option is applied
   * - test
     - ``clk``, ``rst_n``, ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - four chains, stitched by the flow

After reset the top holds, for each bank, INPUT_DEPTH (4) input credits, LEVEL1_DEPTH (8) and
LEVEL2_DEPTH (8) output credits, RESPONSE_DEPTH (24) response credits, POOL_DEPTH (24) pool
credits, MISS_ENTRIES (24) tracker credits and FILL_DEPTH (2) fill credits. The bank holds
HOLD_DEPTH (2) credits per level for ``acc_out``, MERGE_DEPTH (4) for ``rsp`` and MISS_DEPTH
(2) for ``miss``. A grant takes every credit that the access may need, as listed in the
specification, section Flow control, and the bank returns each one when the resource frees or
is found not to be needed. The top's ``rst_n`` to the banks comes from its core reset
synchronizer, and the top's grant logic leaves reset at least two cycles after the banks.
