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
