Crossbar slew on the routed wires
=================================

The clean-checkout run of 43385c2 (``runs/signoff_release.rst``) left slew
as its only sign-off miss: 244 pins over 320 ps at SS on the routed layout
before its ECO round, and 88 after it. This record traces both figures on
that run's databases and describes the repair that replaced the resizer's
buffering in the ECO round.

What the routed layout missed
-----------------------------

The routed database of 43385c2 (``10_route.odb``) with the ECO round's
extraction of it (``11_eco_routed.spef``, which matches the sign-off's
figures) has 241 pins on 85 nets over the limit at SS:

======================================  ====  ===================================
Nets                                    Nets  Drivers
======================================  ====  ===================================
Eight loads, east-west, 86 to 144 um    56    34 BUFx2, 8 INVx2, 4 INVx4, 10 INVx8
One load, north-south, 74 to 92 um      28    17 INVx1 at a bank's read data, 11 BUFx2
Scan enable, 58 loads                   1     BUFx24
======================================  ====  ===================================

The eight-load nets carry one bank's read data or select term to a merge
gate in each of the eight links. Their detailed routes ran 1.05 to 2.05
times their bounding box (median 1.33), for example ``_31547_`` (INVx8,
149 um box, 280 um routed) and ``_31623_`` (INVx8, 128 um box, 236 um
routed). The single-load nets that were measured (11 of 28) ran 1.01 to
1.05 times their box, and their INVx1 and BUFx2 drivers are too weak for
80 um of wire.

A new global route of the same database, timed on its estimate, gave these
85 pins 183 to 383 ps (median 251 ps). The routed slew was 1.06 to 1.81
times the estimate, median 1.31, 90th percentile 1.41. The global route
stage repairs to a 20% margin (256 ps), so most of these nets passed it.

The ECO round of 43385c2 then met 156 of the 244 pins and made the worst
one worse, 511 to 660 ps. The resizer put its buffers beside the drivers:
``load_slew4642`` (BUFx3) at 57.7 um drove the five loads of ``u_xbar.g477``
from 93.8 to 175.4 um, and that new net was routed 346 um for a 118 x 1 um
box, down to y = 69 um and back, because the router had to find room
among the finished routes of the north band.

A larger estimate margin, not taken
-----------------------------------

A slew margin of 45% (176 ps) at global route would have covered the largest
ratio. On the clock-tree database of 43385c2 its first repair found 2,176
violations and inserted 3,033 buffers in 1,652 nets, against 1,055 buffers
at 20%. That would have put the placed size about 1,900 cells over the run
of 43385c2 (52,102), beyond the +10% limit of 52,800, so the margin stayed
at 20%.

Repeaters along the data flow
-----------------------------

The ECO round now cuts each net of four or more loads that misses slew on
the extracted wires (``flow/repeaters.tcl``). The loads on each side of the
driver are taken nearest first along the net's longer axis, and a BUFx4f at
the first load more than 50 um from the current segment's source starts a
new segment. Each segment carries only its own loads, so a detour on it
costs little. The resizer's repair then meets what is left, mainly the
single-load nets.
