Release 1.3: the two-state option by functional ECO
===================================================

The specification added a two-state option to each array slot after release 1.2 was signed
off (CONTROL bit 3, interface specification, sections Registers and Two-state option). Release 1.3 carries it
into the three signed-off tops (base, 1.0 GHz and 1,050 MHz) by a functional ECO on their
routed databases. Every cell of the released layouts keeps its place, only the change's cells
are added and their nets routed, and the banks are not touched.

Released layouts from the committed netlist
-------------------------------------------

Once ``rtl/`` holds the change, the released top can no longer be synthesised from it. The
release 1.2 synthesis of the top is therefore committed as ``released/mmc_1_2.v``, written
by ``make released-netlist`` from the RTL at 7977b82, and the layout flow reads it
(``TOP_NETLIST``). ``make released-netlist-check`` synthesised the release's RTL again and
found the committed file equal.

In the working checkout at bce3aad, ``make -j2 THREADS=4 eco-top-1050 eco-top top-final``
rebuilt the base top from the committed netlist, its two 1.0 GHz rounds and the 1,050 MHz
rounds in 16 minutes, and the banks' stages that the checkout's dates called for. The own
check ``released-layouts`` then compared the final DEF, SPEF and netlist of all six levels
with the digests of release 1.2's clean build (``released/release-1.2.sha256``, the SPEF
without its ``*DATE`` line)::

    released: build/layout/mmc/final.def equals the release
    ...
    RELEASED PASS: all 18 files equal the release

The check's own bad input (``released-layouts-case``, the 1.0 GHz top's pending enable
register moved by one site) was refused::

    released: build/checks/released/register_moved/mmc_1g/final.def differs from the release
    RELEASED FAIL: 1 of 18 files differ or are missing

The patch
---------

The patch (``flow/change/two_state.tcl``) is written from the RTL difference at bce3aad, as a
list of added cells and pin reconnections. Nets are named by the released pins that drive
them (``@INSTANCE/PIN``), mostly register and port buffer pins, and the six internal gates
that it names are the same cells on the same nets in all three released tops. A patch found
by comparing the released netlist with a fresh synthesis was not tried, since that synthesis
differs everywhere (28,224 cells against 27,873).

========================================  ==========================================  ================================
RTL                                       cells                                       pins reconnected
========================================  ==========================================  ================================
``pending_two_state`` on a CONTROL write  the register beside ``pending_enable``,     ``write_word[31]/SI`` (scan)
                                          two inverters, two AOI22
``two_state`` of each slot, reset 0       four SDFHx2 registers on the committed      the scan input of each
                                          gates' clock leaves, one NOR2               register's chain successor
slot bit of the command's slot            two inverters, two AO22, one AOI22
CONTROL read-back bit 3                   an inverter, NOR3 and AO21 after            ``_36216_/Y``, so that both
                                          ``read_value[3]``                           ``command_read_data[3]`` and
                                                                                      ``write_word[3]`` get it
state bit 1 of each response port         per port two inverters, four NAND2, two     ``rebuffer7812/A``,
                                          OA22 and an AND3 ahead of the port's own    ``rebuffer7828/A``
                                          buffer
========================================  ==========================================  ================================

The stage adds 20 repeaters (BUFx12f) on the four committed bits' nets, which run about
350 um from the slot registers at the spine's centre to the response merges at the west
edge: one beside each register, one beside the port gates and three between them. Every new
cell is LVT.

The stage
---------

``make change-top``, ``change-top-1g`` and ``change-top-1050`` run ``flow/change/stage.tcl``
once on each released top's ``final.odb``. It checks every name the patch uses before any
edit, places each new cell in free sites next to the cells it joins, takes out only the fill
under it and fills the gaps again, locks every other instance while it legalises, and stops
if any start cell moved or was removed. It stitches the five registers into the three
``clk`` chains between neighbours on their own clock leaf, so that the chains hold exactly
the flow's cut of the new count, and routes again only the nets it changed. The parasitics
come from OpenROAD's extraction of the DEF (as for the 1,050 MHz rounds) and timing from
OpenROAD, one mode and corner a session, at each revision's period. Setup must be met at SS
and hold at FF in both modes, and the count since the base must stay within 4%.

The first draft missed at the base by 53.8 ps on ``rsp1_data[1]``: the committed register
(SDFHx1) drove its long net at a slew of 431 ps. A repeater beside each register and the two
gate levels put after the long wire mended it. At 1,050 MHz ``pending_index_size`` then went
to -25.9 ps from the extra load on the control write's net, and the pending bit now takes the
control write from a repeater of it (``rebuffer13391``).

That version (f3f330e, BUFx4f repeaters every 150 um after SDFHx1 registers) met every
top's own reading, with the change path at +61.0, +38.6 and +35.7 ps, and passed 19 sign-off
checks on the base and 1.0 GHz tops, timing among them. Flat timing through the banks then
failed it::

    FLAT PASS mmc: worst setup +1.1 ps at func SS (1041.665 ps), worst hold +10.2 ps at func FF (1041.665 ps)
    FLAT FAIL mmc_1g: setup -22.1 ps at func SS (1000 ps), 1 of 8 figures negative
    FLAT FAIL mmc_1050: setup -27.3 ps at func SS (952.381 ps), 1 of 8 figures negative

The response ports' output delay counts from the mean arrival of the clock at the registers.
With the banks as views that is the top's own registers, at 477.6 ps at SS; with the banks
flat it is a bank register behind the bank trunk, at 417.9 ps. Every response port loses
about 60 ps in flat timing, which the released response paths could spare, but the change
path could not: its second BUFx4f alone took 135.6 ps to drive its length of wire. The
stage now uses SDFHx2 for the committed registers and BUFx12f repeaters at most 100 um
apart, the last beside the port gates (9653743). At 1,050 MHz the change path went from
+35.7 to +82.4 ps in the top's reading and flat timing from -27.3 to +6.9 ps. No path
missed in any top, and the stage made no sizing or buffering fix beyond the patch.

Results
-------

Each changed top: 56 cells added, 8 pins reconnected, 87 nets routed again by the stage, 75
fill cells taken out and 119 put back, no router or antenna violation. Figures from the
stage's readings in the working checkout at 9653743:

=====================================  ===============  ===============  ===============
figure                                 mmc              mmc_1g           mmc_1050
=====================================  ===============  ===============  ===============
period                                 1041.665 ps      1000 ps          952.381 ps
func setup WNS at SS, hold WNS at FF   +61.9, +10.3 ps  +21.5, +10.3 ps  +10.5, +10.3 ps
shift setup WNS at SS, hold at FF      +4138.4, +10.3   +4138.4, +10.3   +4138.4, +10.3
two-state register to rsp0/rsp1 (SS)   +128.8, +126.2   +105.1, +102.4   +85.0, +82.4 ps
two-state register to port, hold (FF)  +218.7 ps        +218.7 ps        +216.5 ps
CONTROL read path, setup and hold      +163.0, +58.4    +122.6, +58.4    +76.4, +58.4
changes since the base (limit 1,946)   56 (0.12%)       61 (0.13%)       331 (0.68%)
SLVT cells                             0                0                64 (0.1%)
=====================================  ===============  ===============  ===============

The worst paths of each top are those of its release. The 1.0 GHz count holds its released
rounds' 5 swaps and the 1,050 MHz count their 206 removed hold cells and 69 swaps.

Scan chains
-----------

The top's ``clk`` chains (16 to 18) held 3331 flops each and now hold 3332, 3333 and 3333,
the flow's cut of 9,998 flops into three. ``make scan-shift-top`` on the changed base top::

    mmc: 8872 bank flops, 9998 clk flops, 82 axi_clk flops, chains of 4436, ..., 3332, 3333, 3333, 82 flops
    chain 16: 3332 flops, 256 of 256 bits out after exactly 3332 edges
    chain 17: 3333 flops, 256 of 256 bits out after exactly 3333 edges, inverted
    chain 18: 3333 flops, 256 of 256 bits out after exactly 3333 edges, inverted
    SCAN PASS: 20 chains

The bad-input case ``change-start-case`` gives the stage a patch that moves
``pending_enable`` by one site and removes the port buffer ``rebuffer7812``. The stage
refuses it before any edit and writes no database::

    change: refused: u_slots.pending_enable$_DFFE_PP_ moved or changed: SDFHx1_ASAP7_75t_R 367038 154440 R180 became SDFHx1_ASAP7_75t_R 367092 154440 R180
    change: refused: rebuffer7812 (BUFx2_ASAP7_75t_R) removed

Frozen, equivalence and RTL checks
----------------------------------

The first sign-off run on the stage's first base top (``--only frozen,equiv,rtl``, without
exceptions) printed the change as the check names it::

    FAIL  frozen       5 of 7 items passed, 215 s
        fail logic: 14 changes: rsp0_data[1] (its logic differs from u_slots.g_slot[0].two_state$_SDFF_PP0_.QN, ...), ... and 9 more
        fail clock_tree: 5 changes: u_slots.g_slot[0].two_state$_SDFF_PP0_ (added), ...

Placement, ports, pins, pin order and outline passed there with no change, so the fill
taken out is not counted. The 14 logic changes are the five new registers, the two response
state bits, ``command_read_data[3]`` and ``write_word[3]``, and the five scan successors; the
five clock-tree changes are the new registers. They stand under ``except`` in each top's
``[frozen]`` table with the reason. With them, on the three tops of the stage's first version
(runs ``change-mmc-frozen``, ``change-mmc_1g-frozen`` and ``change-mmc_1050-frozen``) and
again on the second version's (below)::

    PASS  frozen       8 of 8 items passed
        note: logic: frozen.except allows 14 changes
        note: clock_tree: frozen.except allows 5 changes
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed

``equiv`` compares each changed top with the synthesis of the changed RTL, and ``rtl`` with
the changed RTL. The frozen figures of the second version's tops: 56 cells added, none removed,
resized or moved, 136 nets routed again (132 at 1,050 MHz). The figure counts the
neighbouring nets that the router touched as well as the 87 that the stage changed.

The maps ``runs/mmc_two_state.png``, ``runs/mmc_1g_two_state.png`` and
``runs/mmc_1050_two_state.png`` (``make change-maps``) draw the 56 added cells of each top:
the registers and the read-back gates in the slot registers at the spine's centre, the
repeaters along the spine, and the port gates at the west edge.

Sign-off checks on the changed tops
-----------------------------------

Each changed top of the second version ran every sign-off check but the bench's (lock, design,
bench, coverage and mutants, which read the RTL and ran on it in the bench's own runs), drc,
antenna, levels, goals, faults, rebuilt and record, in runs ``r13-mmc``, ``r13-mmc_1g`` and
``r13-mmc_1050`` at 9653743 with the banks' release 1.2 sign-off reports beside them::

    SIGNOFF PARTIAL mmc (not signed off): 22 passed; not run: lock, design, bench, coverage, mutants, antenna, drc, rebuilt, levels, goals, faults, record
    SIGNOFF PARTIAL mmc_1g (not signed off): 22 passed; not run: lock, design, bench, coverage, mutants, antenna, drc, rebuilt, levels, goals, faults, record
    SIGNOFF PARTIAL mmc_1050 (not signed off): 22 passed; not run: lock, design, bench, coverage, mutants, antenna, drc, rebuilt, levels, goals, faults, record

Among the 22 are ``frozen``, ``equiv`` and ``rtl``, ``gatesim`` (the bench's runs, the new
``two_state`` among them, on the final netlist), ``lvs``, ``routing`` and the timing checks.

==========================================  =================  =================  =================
figure                                      mmc                mmc_1g             mmc_1050
==========================================  =================  =================  =================
setup at SS, func (shift)                   +61.9 (+4138.4)    +21.5 (+4138.4)    +10.5 (+4138.4)
hold at FF, func and shift                  +10.3 ps           +10.3 ps           +10.3 ps
the top's own power at the workload, TT     19.99 mW           20.83 mW           21.85 mW
static drop, VDD and VSS                    0.63%, 0.71%       0.65%, 0.74%       0.69%, 0.78%
==========================================  =================  =================  =================

Without the ``levels`` check the banks draw no power in these runs, so the power and drop are
the top's own and are not comparable with a whole run's (515.6 mW and 1.58% at release 1.2's
base). The whole runs, drc among them, are left for release 1.3's clean-checkout ``make
signoff``.

Flat timing of the three changed tops through the banks: the sessions of
``flow/mmc/flat.tcl`` run with the settings that ``make change-flat``, ``change-flat-1g`` and
``change-flat-1050`` give them (outside make, while sign-off runs read the bank layouts), and
judged by ``scripts/check_flat.py`` as the own checks do::

    FLAT PASS mmc: worst setup +53.8 ps at func SS (1041.665 ps), worst hold +10.2 ps at func FF (1041.665 ps)
    FLAT PASS mmc_1g: worst setup +21.1 ps at func SS (1000 ps), worst hold +10.2 ps at func FF (1000 ps)
    FLAT PASS mmc_1050: worst setup +6.9 ps at func SS (952.381 ps), worst hold +10.3 ps at func FF (952.381 ps)

These read the changed tops' SPEF, which OpenROAD extracts with the kit's via resistances as
sign-off does, where release 1.2's flat figures of the base and the 1.0 GHz top read the
layout flow's own extraction. That, not the change, moves their released paths: the base's
crossbar forward path reads +59.3 ps against +66.1 ps. At 1,050 MHz the worst flat path is
now the control write into ``pending_index_size`` (+6.9 ps, release 1.2's worst was +8.8 ps
elsewhere), since the pending two-state bit loads the same net.

``make own-checks`` in the same working checkout then passed all 15, among them the new
``released-layouts``, ``released-layouts-case`` and ``change-start-case``, scan shift of the
changed base top, and flat timing of the three changed tops, whose sessions above it read
again::

    own-checks: released-layouts passed in 12 s
    own-checks: change-start-case passed in 3 s
    own-checks: scan-shift-top passed in 350 s
    own-checks: flat-timing-1050 passed in 1 s
    own-checks: all 15 passed
