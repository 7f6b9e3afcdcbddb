=================================================
Micromap array block cache: integration notes
=================================================

The block is a hard macro of 668 x 334 um, one per streaming multiprocessor. It talks to
the two ray-triangle intersection units on its west edge, to the memory fabric on its east
edge, and to the configuration bus on its south edge. These notes list what the chip must
provide and what it gets. The ports and every rule seen at them are in the interface
specification.

Clocks
======

``clk`` runs at 960 MHz in the base revision and at 1.0 GHz in the ECO revision. ``axi_clk``
must come from the same source at half the rate, with its rising edges aligned with every
other rising edge of ``clk``. The block times the two clocks together and has no
synchronizer between them, so the chip must deliver them with aligned edges at the block's
pins. Both pins are on the south edge at
the middle channel, and inside the block both trees are built from that one entry point. In
scan shift both clocks run at 10 ns. No clock of the block is asynchronous to another.

Resets
======

``rst_n`` resets the core and ``axi_rst_n`` the AXI slave. Both are active low and may be
asserted and released asynchronously. Each takes effect as its pin falls and is released
through a synchronizer inside, three ``clk`` stages for the core and two ``axi_clk`` stages for
the AXI slave.

==============  ===========================  ================================================
reset           minimum length               shared with
==============  ===========================  ================================================
``rst_n``       16 ``clk`` cycles            the memory fabric's side of the block's port
``axi_rst_n``   8 ``axi_clk`` cycles         the AXI4-Lite master
==============  ===========================  ================================================

The simplest sequence asserts both together for 16 ``clk`` cycles and releases them in
either order. Either reset may also be used alone. A core reset alone clears every lookup
and every slot register, ends any AXI transaction in progress with SLVERR, and leaves every
slot disabled. An AXI reset alone clears only the slave and cancels a commit that is
waiting. ``req0_ready`` and ``req1_ready`` rise within 8 ``clk`` cycles after ``rst_n``
rises.

Memory fabric
=============

The fabric must:

* take every request in finite time, because slot commits and flushes wait for lookups
  that need a sector,
* return exactly one fill per request, with the request's {bank, entry} as
  ``mem_fill_id``, in any order and after any delay,
* hold ``mem_fill_valid``, ``mem_fill_id`` and ``mem_fill_data`` stable until
  ``mem_fill_ready``,
* be reset by the same ``rst_n`` as the block, and during that reset drop the requests that
  it holds, withdraw any fill that it is offering, and never return a fill for a request made
  before the reset.

The block has at most 16 sectors in flight per bank, 128 in all, and never asks twice for a
sector that is in flight. Both channels take 50% of the ``clk`` period outside the block, and
every block output is driven from a register.

Software
========

A slot is configured by writing its base and offset words and then its CONTROL word. The
first writes only fill staging registers, and the CONTROL write commits the whole slot at
once, so lookups never see half a slot. The B response of the CONTROL write comes only after
the commit has taken effect, which waits for the slot's lookups in flight and therefore for
the memory fabric. A driver must not time out on it sooner than it would on a memory access.
Only one AXI transaction is handled at a time.

The cache is read-only and not coherent. After software rewrites memory that any slot reads
(a rebuilt micromap, its index buffer or its descriptors), it must write CONTROL with bit 2
set. That flush holds both request ports, waits until no lookup is in flight, invalidates
the whole cache, and commits the slot. Lookups taken after its B response read the new
memory.

After a core reset every slot is disabled, and all its words must be written again. After an
AXI reset the driver cannot tell whether a commit that was waiting took effect, so it writes
the whole slot again, CONTROL last.

Scan
====

The block has 20 chains on ``scan_in[19:0]`` and ``scan_out[19:0]``, with ``scan_en`` as the
shift enable, all on the south edge. Chains 0 to 18 are clocked by ``clk`` and chain 19 by
``axi_clk``. Chain j below 16 runs through two banks that face each other across the spine,
and chains 16 to 19 hold the top's own flops. Every flop is a scan flop, and the clock gates
pass the clock while ``scan_en`` is high.

Placement and pins
==================

================================  ====================================================
item                              value
================================  ====================================================
outline                           668 x 334 um, a 2:1 rectangle, long edge east-west
requests and responses            west edge, centred on the spine, towards the
                                  intersection units
memory fabric                     east edge, centred on the spine
AXI4-Lite, clocks, resets, scan   south edge, around the middle channel
routing                           M1 to M7 inside the block, M8 and M9 for the power grid
supply                            a regular array of points on M9, the block drawing
                                  about 450 mW
================================  ====================================================

The static IR drop inside the block is held to 3% per rail (1% in each bank, 2% at the top),
so the chip's grid above M9 must be budgeted apart from it. The request and response ports
take 40% of the period outside the block, which assumes that the intersection units sit next
to its west edge.

Hand-off views
==============

Each revision (960 MHz and 1.0 GHz) is handed off with the following views of the top, and
of the bank for flat analysis:

===========  ===============================================================
view         content
===========  ===============================================================
GDS          the merged layout with the banks; the SRAM macros are empty cells, since the
             kit ships no SRAM layout, and are filled in at the chip's merge
LEF          the abstract with signal pins, blockages and the supply pins on M9
Liberty      the timing model, one file per corner (SS 0.63 V 100 C, TT and FF), with
             ``scan_en`` free, so the chip holds it at 0 in the functional mode
netlist      the routed Verilog netlist, with scan chains stitched
SPEF         the extracted parasitics, one file per corner
SDC          the constraints, one file per mode (``func`` and ``shift``)
===========  ===============================================================

Timing figures that rest on the SRAM macros come from their single timing view, derated by
10%, and are estimates.

``make handoff`` writes the views into ``build/handoff`` from the final layouts of the top
and the bank: ``mmc.gds``, ``mmc.lef``, ``mmc_SS.lib``, ``mmc_TT.lib`` and ``mmc_FF.lib``,
the netlists ``mmc.v`` and ``mmc_bank.v``, the parasitics ``mmc_SS.spef``, ``mmc_TT.spef``,
``mmc_FF.spef`` and ``mmc_bank.spef``, and ``mmc.func.sdc`` and ``mmc.shift.sdc``. The kit's
extraction rules hold one process corner, so the top's three SPEF files are one extraction.
``manifest.txt`` gives the sha256 of every view and the files that it was written from.
