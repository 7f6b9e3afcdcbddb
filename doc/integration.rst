=================================================
Micromap array block cache: integration notes
=================================================

The block is a hard macro of 678.132 x 339.066 um, one per streaming multiprocessor. It talks
to the two ray-triangle intersection units on its west edge, to the memory fabric on its east
edge, and to the configuration bus on its south edge. It comes in three revisions with the
same outline, pins and function, at 960 MHz, 1.0 GHz and 1,050 MHz. These notes list what the chip
must provide, what it gets, and how it uses the hand-off views of each revision. The ports
and every rule seen at them are in the interface specification.

The outline is the die area of the routed top (run top-12), and the hand-off abstract has the
same size. With the testbench's sustained workload as activity, the top's first whole
sign-off run (run mmc at commit d3e1bf8) puts the block's power at 515 mW at 960 MHz, of
which the eight banks draw 496 mW.

Revisions
=========

==========  ======================  ====================================================
revision    ``clk``                 made from
==========  ======================  ====================================================
``base``    960 MHz (1041.665 ps)   the layout flow of both levels
``1g``      1.0 GHz (1000 ps)       timing ECO rounds on the base's routed databases
``1050``    1,050 MHz (952.381 ps)  further timing ECO rounds on the 1g revision's
                                    routed databases, counted against the base
==========  ======================  ====================================================

The memory fabric runs at an eighth of the memory's pin rate, so the base serves stacks at
7.68 Gb/s, the 1g revision the 8.0 Gb/s bin and the 1050 revision the 8.4 Gb/s bin. The ECO keeps the base's RTL,
outline, pins, SRAM placement, clock trees and scan chains. It only resizes cells, swaps
their threshold voltage, adds buffers and moves cells, on at most 4% of each level's
instances over all its rounds since the base. The outline and pins are therefore the same in every revision,
but the database, GDS, netlist, parasitics and timing models differ, and a chip must take all
its views of the block from one revision. The README gives the sign-off status of each.

Clocks
======

``clk`` runs at 960 MHz in the base revision, at 1.0 GHz in the 1g revision and at 1,050 MHz
in the 1050 revision. ``axi_clk``
must come from the same source at half the rate, with its rising edges aligned with every
other rising edge of ``clk``. The block times the two clocks together and has no
synchronizer between them, so the chip must deliver them with aligned edges at the block's
pins. The skew between the two pins, with the clocks' jitter, must stay within the hold
uncertainty of the block's constraints, 8 ps. Both pins are on the south edge at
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

The block has at most 24 sectors in flight per bank, 192 in all, one for each miss-tracker
entry (MISS_ENTRIES, 24 in the RTL's package), and never asks twice for a sector that is in
flight. Both channels take 50% of the ``clk`` period outside the block, and every block
output is driven from a register.

Changes in release 1.3
======================

Release 1.3 adds the two-state option of each array slot. Setting CONTROL bit 3 of a slot
makes every response of that slot return its state with bit 1 cleared, so the units see only
transparent (0) and opaque (1). The bit is written and read back with ``enable`` and
``index_size``, is 0 after a core reset, and takes effect at the slot's commit like them. A
driver that never sets it sees the block of release 1.2.

The AXI slave now reads the core reset through a synchronizer, and the slot registers read
the slave's command through another, so a reset on either side ends every AXI transaction
with exactly one response and never splits a commit between the top and the banks. The
slave sees a core reset at the third ``axi_clk`` edge after ``rst_n`` falls. A command reaches
the slot registers one ``clk`` edge later than in release 1.2, reads and staging writes are
still answered at the same ``axi_clk`` edge, and the slave is ready for the next transaction
one ``axi_clk`` cycle later (interface specification, section Resets).

No port was added, removed or moved, and the abstract's pins are those of release 1.2. The
top of every revision was laid out again, so its database, GDS, netlist, parasitics and
timing models are new, while the banks' views are those of release 1.2. A chip that moves to
release 1.3 must take all the top's views again.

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
pass the clock while ``scan_en`` is high. Each bank chain holds 4,436 flops, chains 16 to 18
hold 3,333 each and chain 19 holds 84.

Placement and pins
==================

================================  ====================================================
item                              value
================================  ====================================================
outline                           678.132 x 339.066 um, a 2:1 rectangle, long edge
                                  east-west
requests and responses            west edge, centred on the spine, towards the
                                  intersection units
memory fabric                     east edge, centred on the spine
AXI4-Lite, clocks, resets, scan   south edge, around the middle channel
routing                           M1 to M7 inside the block, M8 and M9 for the power grid
supply                            bump pads on M9 straps of both rails, the block
                                  drawing about 517 mW (section Power)
================================  ====================================================

The request and response ports take 40% of the period outside the block, which assumes that
the intersection units sit next to its west edge.

Power
=====

The block draws about 517 mW at the sustained workload and 960 MHz (TT, run ir-top-3 of
the top's sign-off power and drop checks), of which the eight banks take 497 mW. The chip feeds it through
flip-chip bumps above M9, and the block places its M9 straps under them. The static drop
from the bump pads down to every cell is held to 3% per rail inside the block, 1% in each
bank and 2% in the top's grid. The package, the bumps and the chip's own grid above the
pads are budgeted apart from it.

=====================  ==============================================================
item                   requirement on the chip
=====================  ==============================================================
bump array             a checkerboard of both rails, 43.2 um between bumps of one rail
                       in both directions, 30.5 um between neighbouring bumps
VSS bumps              on a lattice through the block's centre (339.066, 169.533 um
                       from its lower-left corner), 105 bumps
VDD bumps              at the centres between four VSS bumps, 128 bumps
bump pad               16 x 16 um on the Pad layer, joined by V9 cuts along its whole
                       width to every M9 strap of its rail that passes under it
=====================  ==============================================================

We chose the array from what a chip gives a block of this density, before measuring the
drop with it. At about 2.3 W/mm2 the block needs some 3.5 A/mm2 at 0.63 V. A fine-pitch
micro-bump array of about 30 um between neighbours carries that at 6 mA a bump on average,
far below a micro-bump's current rating, and 43.2 um is a whole number of the block's
5.4 um strap pitch. A pad of about half the distance between neighbouring bumps is usual,
and 16 um leaves 14.5 um between pads of opposite rails. Each pad reaches the block only
through the M9 straps under it, so the block's M9 runs at 7.2 um a rail, 2.0 um wide,
with a VSS strap under the centre of every VSS bump. A VSS pad then covers three VSS
straps and a VDD pad two VDD straps.

The sign-off configuration takes the pads as feed points every 2 um along each strap that
a pad covers. ``scripts/bump_sources.py`` writes them from the routed top into
``signoff/mmc.bumps.toml``, and fails if a pad has no strap of its rail under it. Both
revisions use the same array.

Hand-off views
==============

``make handoff`` writes the views of all three revisions, and ``make handoff-base``, ``make
handoff-1g`` or ``make handoff-1050`` those of one, into ``build/handoff/REVISION/LEVEL/`` for the top (``mmc``) and
the bank (``mmc_bank``). They are written from each level's final layout and from the
constraints in ``constraints/``. The layouts are read as they stand and never rebuilt for a
hand-off, so the views belong to the databases that sign-off judged. A revision whose
layouts, ECO scripts or change lists are missing fails with a list of them.

Each level's folder holds the following files, where CORNER is SS, TT or FF:

===========================  ===============================================================
file                         content
===========================  ===============================================================
``LEVEL.odb``                the routed database
``LEVEL.gds``                the layout with the standard cells merged in, and in the top's
                             the eight banks' layouts as well
``LEVEL.lef``                the abstract: outline, signal pins, supply pins and obstructions
``LEVEL_CORNER.lib``         the timing model of the functional mode at one corner
``LEVEL.v``                  the routed netlist, with the scan chains stitched, and with the
                             tap, fill and decap cells, which a timer takes as empty boxes
``LEVEL_CORNER.spef``        the parasitics for that corner
``LEVEL.func.sdc``           the constraints of the functional mode, with the revision's
                             ``clk`` period written in
``LEVEL.shift.sdc``          the constraints of the scan shift mode, with the clocks at 10 ns
``eco/round*``               for the 1g and 1050 revisions, the level's own ECO scripts and
                             change lists, as run (the 1050 revision's rounds follow the 1g
                             revision's, which its hand-off does not repeat)
``manifest.txt``             the sha256 of every file and the files that it comes from
===========================  ===============================================================

The corners are those of the kit's cell libraries:

======  ==============  ==============================================================
corner  conditions      used for
======  ==============  ==============================================================
SS      0.63 V, 100 C   setup, the corner that the block is signed off at
TT      0.70 V, 25 C    typical timing
FF      0.77 V, 0 C     hold
======  ==============  ==============================================================

The chip takes the top's folder for everything it places and times. The bank's folder is
needed for flat timing and for reading the top's database or netlist with the banks as
blocks, since the top's netlist instantiates ``mmc_bank`` eight times (``u_bank0`` to
``u_bank7``) without defining it.

Floorplan and routing
---------------------

The chip places ``mmc.lef``. Its signal pins lie on the edges given under Placement and pins,
and its supply pins VDD and VSS are the block's M9 straps. The abstract blocks M1 to M9 over
the whole outline, so the chip routes nothing across the block.

Timing with the block as a model
--------------------------------

At each corner the chip reads ``mmc_CORNER.lib`` of its revision. Each model is written in a
session of its own, because with several corners loaded every model takes the slow corner's
clock-to-output. The session reads the top's routed database and extraction, and the bank's
model of the same revision and corner for each bank. The model holds the block's own
clock-tree latency and the paths between the ports and the first and last registers. It is
written from the block's functional constraints at the revision's period, without their
driving cells, which the model would otherwise count into every arc. The period matters
because the model's minimum period for ``clk`` includes the 3% setup uncertainty of the
block's constraints.

``scan_en`` is free in the models, so that its arcs stay in them, and the chip must hold it
at 0 by case analysis in the functional mode. ``rst_n`` and ``axi_rst_n`` carry a setup check
only, which is the block's bound of one period on its asynchronous resets.

Flat timing
-----------

Where the chip wants the block's own paths as well, for example to check a model or a path
that crosses the block's edge, it times the block flat from the netlists and parasitics of
one revision: ``mmc.v`` with ``mmc_bank.v``, ``mmc_CORNER.spef`` on the top and
``mmc_bank_CORNER.spef`` under each of the eight bank instances. For the block alone at SS,
after the kit's cell libraries and the SRAMs' timing views have been read, this is::

    read_verilog mmc_bank/mmc_bank.v
    read_verilog mmc/mmc.v
    link_design mmc
    read_spef mmc/mmc_SS.spef
    foreach bank {0 1 2 3 4 5 6 7} {
      read_spef -path u_bank$bank mmc_bank/mmc_bank_SS.spef
    }
    set ::clock_tree_built 1
    read_sdc mmc/mmc.func.sdc
    set_propagated_clock [all_clocks]
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_*]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_*]

Inside a chip each path gains the block's instance name (``u_bank0`` becomes, say,
``u_mmc/u_bank0``). The SRAM derate is the bank's own and must be added by hand, because the
top's constraints never meet the SRAMs. Our own flat run of release 1.3's base (own check
``flat-timing``, commit c7df657) read setup +36.0 ps at 960 MHz (SS) and hold +9.2 ps (FF) in
both modes. That check reads an output's setup about 70 ps harsher than the block's own
timing does: the reference register that ``at_mean_arrival`` picks is then a bank register,
which the check's timer takes at its early latency, with no clock pessimism removed against
the launch. OpenSTA takes the reference's late latency and reads such paths kinder.

The constraints source the sign-off command's SDC library for ``at_mean_arrival``, which
counts the port budgets from the mean clock arrival at the block's registers once
``::clock_tree_built`` is set. A session without that library must define the procedure
itself.

Layout, database and ECO scripts
--------------------------------

``mmc.gds`` is the whole block for the chip's merge, with the standard cells and all eight
banks in it. The chip's LVS compares it with ``mmc.v`` and ``mmc_bank.v``, with the SRAMs
as black boxes.

``LEVEL.odb`` serves ECO work on the block. It needs the place-and-route tool named in
``tools/README.rst``, at its version or later. The OpenROAD installed with our tools refuses
it (it reports schema revision 0.139 against its own 0.129), so other tools read the GDS,
LEF and netlist.

The ECO scripts of the 1g revision are the rounds as they were run on the base's routed
database, in order, each with the list of instances that it changed. They show what differs
from the base.

``manifest.txt`` starts with the level, the revision and its ``clk`` period, and then gives
one line per file: its name, its sha256 and the files it was written from. A received copy
can be compared with it through ``sha256sum``.

What the views leave out
------------------------

=========  ===================================================================================
view       left out
=========  ===================================================================================
GDS        The SRAMs' layouts. ``fakeram_256x128`` and ``fakeram_32x46`` are empty cells,
           since the kit ships no SRAM layout. The top's sign-off DRC finds 20,091 M4.W.3
           markers on the banks' grid vias over the SRAMs because of it (run mmc, commit
           d3e1bf8), and a chip that merges real SRAMs under these names must check them again.
LEF        Antenna figures, which the abstract does not carry.
Liberty    The SRAMs' own corners. The SRAMs have one timing view for every corner, derated by
           10%, so the TT and FF models hold them at the same view and every figure that rests
           on them is an estimate. Also left out are the scan shift mode, the hold check of
           the resets, and any driving cell at the inputs.
SPEF       Process corners. The kit's extraction rules hold one process corner, so the three
           files of a level are one extraction and have the same sha256 in the manifest.
netlist    Supply nets. The cells' VDD and VSS come from the LEF and GDS.
SDC        The sign-off command's SDC library, which it sources.
=========  ===================================================================================
