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

The first form of the step (4ba866b) only cut the nets. Its ECO round, on
a copy of the routed database of 43385c2 in a checkout of 4ba866b, placed
76 repeaters on 56 nets, and the resizer met 29 more nets with 28 buffers::

  eco: 85 nets over the slew limit on the extracted wires
  eco: 76 repeaters on 56 nets, a segment at most 50 um
  eco: 125 cells added, 1 resized, 0 moved, 0 removed
  eco: 775 nets to route again
  eco: routed in 3638 s
  eco: 0 router markers
  eco, after the round: 61 slew, 0 capacitance misses

Its sign-off gave 47 pins over the limit at SS, 14 at TT and 22 at FF, and
passed every other check except ``rebuilt`` (the committed views were those
of 43385c2). The worst pins were the inputs of the first repeaters and the
loads of the first segments, whose BUFx2 and INVx2 drivers had an output
slew of about 300 ps (``eco_repeater_10/A``, 415 ps). Two nets were not
cut: a single-load INVx1 net of a bank's read data (328 ps) and a scan
enable leaf, a BUFx24 with 58 loads over 29 um (322 ps at SS, 349 ps at
FF). The step now sizes up every BUFx2, BUFx3, INVx1, INVx2 and INVx3
driver of a net over the limit to BUFx4f or INVx4, and gives a net of 16
loads or more a copy of its driver for its far half.

That second form (97215a3) sized up 70 drivers, copied one and placed the
same 76 repeaters. Its round, on another copy of the routed database,
routed 976 nets to no marker in 2,890 s and left 21 slew misses on the
extracted wires, but hold at SS fell to -8.0 ps on two endpoints::

  eco: 70 drivers sized up, 1 drivers copied, 76 repeaters on 56 nets, a segment at most 50 um
  eco: 91 cells added, 71 resized, 34 moved, 0 removed
  eco: 976 nets to route again
  eco, after the round: slow, setup WNS 3.4 ps TNS 0.0 ps, hold WNS -8.0 ps TNS -15.4 ps
  eco, after the round: 21 slew, 0 capacitance misses
  eco: kept the routed database, because the round left worse: hold slow -8.0 (was -5.7)

The cause was not traced, and the stage prints the fast corner's hold
paths only, so the two endpoints are not known. The round's hold repair
runs on the wires from before its routes, and this round routed 976 nets
against 775 in the first form, because the 34 cells that the larger
drivers pushed aside took their neighbours' nets along. A port path that
met hold by under 1 ps may have been among them. The flow went back to the
first form, whose run is recorded in ``runs/signoff_repeaters.rst``.
