Top static drop into the banks
==============================

The top's first whole sign-off run (``mmc``, commit d3e1bf8) read a static drop of 8.0% on
VDD and 11.2% on VSS against the top's share of 2%. The drop analysis draws each bank's
62 mW from the middle of every one of the bank's M6 supply straps (its supply pins), about
6.6 mA a strap, and the nearest M7 strap of the same rail stands 3.7 to 7.1 um away along
0.544 um of M6. Each bump of the chip's grid is a single 1.6 um point on M9, which then
spreads 12 to 16 mA through M8 and M9 at 21.6 um a rail. Feeding every M9 strap every
21.6 um still read about 6%, so the feed points alone are not the cause.

We then drew a grid for the banks alone and measured it on the floorplan with our own
static analysis in OpenROAD (the kit's resistances, the listed bumps, 62 mW a bank, no
spine cells). That set-up read 11.08% on VSS for the current grid, against sign-off's
11.2%. The new grid puts an M7 pair of both rails (0.544 um, 0.2 um apart) over the middle
of each bank, repeating every 5.4 um so that a 4.1 um lane stays free for the scan wires
over the lower row. M8 straps of 0.76 um every 1.8 um alternate rails right over the bank's
straps of their rail (offset 3.24 um in a lower bank, 2.7 um in a mirrored one), so every
strap middle meets a full M6 to M8 stack. M9 goes from 21.6 um to 7.2 um a rail over the
whole die, which keeps a strap of each rail under every bump. Vias keep the cut pitches of
the closing notes (0.078 um from M6 to M8, 0.114 um from M8 to M9). The spine's grid is
unchanged.

=========================================  ==========  ==========
set-up (banks only, own analysis)          VDD         VSS
=========================================  ==========  ==========
current grid                               not run     11.08%
new grid, M9 1.6 um                        2.93%       2.85%
new grid, M9 2.0 um (the kit's widest)     2.73%       not run
same, M8 and M9 almost without resistance  0.64%       not run
=========================================  ==========  ==========

The last row shows that about 2.1 of the 2.7 points is the spreading from single-point
bumps on M8 and M9. The connection into the banks is no longer the cause. With M8 and M9
capped at 2.0 um width and 1.0 um spacing, no layout of those two layers reaches 2% from
point bumps. Modelling each bump as its pad area on the straps under it, as the chip's grid
does, is the next step together with this grid.

Not run: the top was not rebuilt with the new grid, so routing, timing, the scan wires
over the lower row, DRC on the new straps and the sign-off power, ir and grid checks are
still to come, and the grid is not in ``flow/mmc/power.tcl``. ``signoff/pending`` keeps
the sign-off figures of the current grid.
