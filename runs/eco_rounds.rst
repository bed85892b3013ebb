ECO rounds with spaced repeaters
================================

This record covers the ECO rounds that took the routed layout to sign-off:
why the round of 8836fab left two slew pins and one hold endpoint open, the
change of each, and the runs that show the result.

The routed layout
-----------------

A clean checkout of f5af5f8 ran ``make signoff`` from an empty build folder
on a new machine. Its make was stopped during the detailed route, because
its makefile had been read before the second ECO round existed; the
router's session ran on, and once it had written ``10_route.odb`` the
checkout was moved to fa365e9 and ``make signoff`` started again, which kept
every stage up to the detailed route by their input content. The router's
session ran from 17:56 to 19:00 at 14 threads and ended with 0 markers.
Before the round the extraction gave the same figures as on the layout of
43385c2 (256 slew misses, 708 nets over 80% of the limit, 44 over 95% after
the swaps). Every run below starts from this ``10_route.odb``.

Cause of the slew misses of 8836fab
-----------------------------------

A dry copy of the round (extraction, SLVT swaps and the cut, without
routing) on this routed database, once with the cut of 8836fab and once
with the cut of fa365e9, printed each repeater's hop from the source of its
segment to its input pin:

=====================================  ==================  ==================
Figure                                 8836fab             fa365e9
=====================================  ==================  ==================
Repeaters and driver copies            64 and 2            112 and 2
Hops over 35.5 um                      64 of 66            1 of 114
Longest hop                            67.9 um             44.4 um
=====================================  ==================  ==================

The cut of 8836fab measured a load's distance along the net's longer axis
from the last cut and put each repeater on the first load beyond 35 um, so a
hop was as long as the gap between two links. ``eco_repeater_63`` stood
60.8 um from ``u_xbar.g1296`` (BUFx2, SLVT), which drives net ``_32116_``;
``u_xbar.g7430/A2``, the other pin that missed at sign-off, is on the same
net. The cut of fa365e9 measures each hop on both axes from the segment's
source and spaces repeaters evenly wherever the next load lies farther than
35 um (the longest remaining hop is one driver copy, which stands at the
centre of its loads).

The hold miss of 8836fab at ``ring_rst_n`` is a path of test mode. With
``test_mode`` at 1 the ring's reset synchronizer is bypassed and
``ring_rst_n`` reaches ``u_events.u_ring_rst_sync.meta_q``, a core register.
The functional constraints hold ``test_mode`` at 0, so no repair of the
flow saw that path: a repair with a 2 ps margin in the functional view
(fa365e9) found nothing to do. Commit 2c85521 repairs the reset pins' hold
paths with ``test_mode`` at 1 and a 2 ps margin. On its first round the
path read -0.90 ps before that repair, which put in one hold buffer, and
+19.65 ps at SS after routing.

The rounds
----------

Commit fa365e9 brought the second round, which repairs what the first
leaves on its own extraction; 2c85521 a third one, the test-mode repair,
and a guard that leaves a net to the net before it when its driver's input
is already over the cut limit; cf5f9e2 the clean exit of a round with
nothing to repair (in 2c85521 that round wrote its database and then
stopped with an error on ``return`` at top level). Rounds at 8 threads.

==========================================  ==================  ==================
Figure                                      fa365e9             2c85521
==========================================  ==================  ==================
Round 1: nets over 95% after the swaps      44                  44
Round 1: repeaters, copies, output buffers  112 on 32 nets,     112 on 32 nets,
                                            2, 8                2, 8
Round 1: cells added, nets routed again     151, 925            152, 931
Round 1: router, markers                    2,123 s, 0          1,592 s, 0
Round 1: own slew misses after routing      14                  15
Round 2: nets over 95% after the swaps      10                  12
Round 2: repeaters, copies                  30 on 9 nets, 1     34 on 10 nets, 2
Round 2: cells added, nets routed again     35, 194             40, 222
Round 2: router, markers                    937 s, 0            1,497 s, 0
Round 2: own figures after routing          0 slew misses,      0 slew misses,
                                            setup +11.0 ps,     setup +11.0 ps,
                                            hold +2.9 ps (SS)   hold +2.9 ps (SS)
Round 3                                     (none)              nothing to repair
==========================================  ==================  ==================

The first round's own misses after routing were nets that had read between
80% and 95% of the limit before the round (eight-load crossbar nets driven
by a BUFx2 or an INVx2 to INVx8, whose farthest load lies 89 to 138 um
away) and the scan-enable net that
feeds ``eco_copy_0`` (350 ps at that copy's input, 22 pins of
``u_mask_table`` at 306 to 333 ps behind it). The second round cut or copied
the nets over 95%, and left no miss on its own extraction.

Sign-off
--------

The round of fa365e9 was signed off from its own checkout, with the views
and pending list of 8836fab::

  FAIL  rebuilt      1 of 4 items passed
  FAIL  electrical   13 of 14 items passed
        fail pending/slew/*: nothing fails under the pending row mfe:electrical:slew/*: remove the row
  FAIL  slack        45 of 46 items passed
        fail pending/hold/shift/SS: nothing fails under the pending row mfe:slack:hold/shift/SS: remove the row
  SIGNOFF FAIL mfe (not signed off): 26 passed; failed: slack, electrical, rebuilt

Every slew and hold figure met: worst slew 305.2 ps at SS, hold in shift
mode at SS +1.59 ps (``ring_rst_n``), setup +10.95 ps, power 85.059 mW.

The layout of 2c85521 (the same as cf5f9e2's, whose change touches only the
third round's exit) was signed off from a trial checkout of cf5f9e2 that
kept the database of 2c85521's third round (``make -o``), with its own views
copied in and an empty pending list::

  PASS  rebuilt      4 of 4 items passed
  PASS  electrical   13 of 13 items passed
  PASS  slack        45 of 45 items passed
  SIGNOFF PASS mfe: 29 passed; not applicable: frozen, antenna, levels, faults, record

with the figures of the table in the README. The trial's own checks were
stopped after check-size, xcheck and the floorplan check's bad case,
because its nested make did not keep the database and began the ECO again.

The clean-checkout run of the head
----------------------------------

A clean checkout of 2c85521 with a copy of the build folder of the run of
f5af5f8 up to its detailed route (stage results and hashes, without the
ECO's files) was moved to cf5f9e2 and ran ``make final views``: the three
ECO rounds (1,859 s, 1,482 s and 109 s; the same figures as in the table
above, and the same ``11_eco.odb`` and ``13_eco.odb`` bit for bit as the
trial's), the final stage and the views, which equal the trial's. Commit
22ff95c commits those views and an empty pending list. ``make signoff`` of
22ff95c in that checkout kept every stage by its input content and ran the
sign-off and the own checks::

  PASS  rebuilt      4 of 4 items passed
  PASS  electrical   13 of 13 items passed
  PASS  slack        45 of 45 items passed
  PASS  routing      6 of 6 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  figures: ... power_mw=85.059 period_ns=0.937 setup_slack_ns=0.011044 hold_slack_ns=0.00312 ...
  SIGNOFF PASS mfe: 29 passed; not applicable: frozen, antenna, levels, faults, record

Its ``--record`` is ``runs/signoff.csv``, and every item of its report
equals the trial's. Selected items:

- slew: 0 pins over at SS, TT and FF in both modes; worst 304.6 ps at SS
  (``u_xbar.g10168/A2``), 295.8 ps at TT, 301.7 ps at FF
  (``u_events.u_snapshot_gate.u_icg/SE``)
- setup at SS, func: +15.66 ps (``head_bank_q[3]`` of link 5 to
  ``u_mask_table.mask_q[538]``); output setup +11.04 ps (``eg_valid[2]``)
- hold: +4.95 ps at SS (``in_data[232]``), +5.78 ps at TT and +3.12 ps at FF
  (``scan_in[5]``), the same in shift mode; removal in shift mode +11.7 ps
  at SS
- port-register skew 43.1 ps at SS (limit 46.85); static drop VDD 1.890%,
  VSS 1.589%; power 85.06 mW at TT
- routing 0 shorts and 0 opens; the drc deck ran 258 rules on 62 of the
  die's 308 windows; the router's markers were 0 after each round

Own checks on its final results, each also failing on its bad input::

  check_size: placed standard cells 52198, unplaced 0, taps, end caps, fill and decap 89942, macros 12
  check_size: planned 48000, window 43200 to 52800, deviation +8.7%
  check_cells: SLVT 1103 of 52210 instances, 2.1% (limit 28%)
  check_floorplan: PASS
  SCAN PASS: 16 chains, 8301 flops, 9987 bits compared, no mismatch
  XCHECK PASS
  check_abstract: SS, 2579 ports, 5858 arcs compared, worst difference 2.38 ps
  check_abstract: TT, 2579 ports, 5858 arcs compared, worst difference 2.34 ps
  check_abstract: FF, 2579 ports, 5858 arcs compared, worst difference 2.22 ps

The layout picture ``runs/mfe_routed.png`` is drawn from this run's final
GDS and DEF.

Not done
--------

- No single ``make signoff`` from an empty build folder has run on the
  head: the result above joins a run from an empty folder up to the
  detailed route with a later checkout for the ECO rounds and the rest.
- The slew margin is thin: the worst pin reads 304.6 ps against 320 ps, and
  the rounds judge the cut at 95% of the limit on their own extraction.
- A round still compares its slew misses with the count before it, so a
  round that makes new misses while it clears more of them passes its
  guard; the next round then repairs them.
