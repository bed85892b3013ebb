SLVT drivers and output buffers in the ECO round
================================================

The ECO round of 4ba866b left 47 slew misses at SS on the routed layout of
43385c2 (``runs/signoff_repeaters.rst``), and the timing abstract missed
its bound at FF on four ``eg_data`` outputs (``runs/abstract_check.rst``).
This record covers the third form of the round's slew step
(``flow/eco_slew.tcl``, 72482b9) and a trial of output buffers for the
abstract. Every run below starts from a copy of the routed database of
43385c2. A clean-checkout run of the head from an empty build folder
rebuilt that database bit for bit (the same MD5 for ``9_global_route.odb``
and ``10_route.odb``, and the same router counts in each of its 30 rounds).

Why the sized drivers lost hold
-------------------------------

The second form (97215a3) sized up the weak drivers of every net over the
limit and lost hold at SS (-8.0 ps). Its database before routing, timed
with the round's own extraction, shows the three endpoints::

  Startpoint: in_data[252] (input port clocked by clk)
  Endpoint: u_ingress.beat_data_q[252]$_DFF_P_
       1   20.8   56.4   27.4  348.3 v input251/Y (BUFx4f_ASAP7_75t_L)
                 110.0   30.6  378.9 v u_ingress.beat_data_q[252]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                               -7.5   slack (VIOLATED)

  in_data[255]  -3.7 ps
  in_data[250]  -2.7 ps

Seven input buffers of ``in_data`` drive nets of about 80 x 75 um to their
port registers, and those nets were over the slew limit, so the step sized
them from BUFx2 to BUFx4f. Resized, they moved, so their nets were routed
again, while the round's hold repair had timed them on their old wires. In
the first form the resizer had met the same nets with a buffer in the
middle (``wire4662``), which its hold repair then padded.

Near-limit nets
---------------

On the extracted wires of the routed layout, 85 nets are over the 320 ps
limit, 304 over 90% of it and 708 over 80%. After the second form's round,
four nets that had read 314 to 320 ps before it (``_32761_``, ``_32065_``,
``_33117_`` and a bank read-data net) were over the limit, because the round
had routed them again beside its new cells. So the step now treats every
net over 80% of the limit.

The third form
--------------

1. Every inverter or buffer that drives a net over 80% of the limit is
   swapped for its SLVT twin. The twin has the same footprint and pins, so
   no wire changes, the extraction still holds, and the timer gives the
   exact new slew. A swap is undone where the driver's hold slack falls
   under 10 ps, in either corner.
2. The nets still over the limit are split as in the first form, with
   segments of at most 35 um (was 50), and a net of 16 loads or more gets a
   copy of its driver for its far half (the scan enable leaf).
3. The resizer's repair meets the single-load nets that are left.
4. After the detailed route and the new extraction, step 1 runs again for
   the nets that the round rerouted.

A timing-only trial on the routed database (the round's extraction, no
routing) gave these counts::

  before the swaps: slow setup -0.2 ps, hold -5.7 ps, fast hold -4.1 ps, 256 slew misses
  near nets (80%): 708, swapped 677
  after the swaps: slow setup +13.6 ps, hold -5.7 ps, fast hold -4.1 ps, 78 slew misses

The 21 nets left were 13 crossbar nets of eight loads (INVx8 drivers among
them, 97 to 137 um), 7 ``in_data`` nets of one load and the scan enable
leaf.

The swaps must come before the incremental global route starts. In the
first round of this form they came after it, and the global router took
every net of the 677 swapped cells as changed. The detailed router then
had 16,461 violations after its first round for 296 touched nets, and
14,990 after its second, against 9,531 and 931 for the 976 nets of the
second form. That round was stopped, and so was a second one that undid
the swaps before routing (the same 16,461, since the undo is a change
too).

Output buffers for the abstract, stopped
----------------------------------------

The same round also gave a BUFx4 at the pin to each output whose driver
sat more than 27 um (Manhattan) from it: 105 outputs, nearly all INVx1 at
the egress data. The four outputs that failed at FF sit 30.2 to 32.3 um
from their drivers, and 44 others beyond 30 um passed, so the arc also
depends on the route's layers, and 27 um left about 10% of the length as
margin. That round added 161 cells and routed 864 nets again::

  eco: 708 nets over 80% of the slew limit, 677 drivers swapped to SLVT, 0 swaps undone for hold
  eco: 21 nets over the slew limit after the swaps
  eco: 1 drivers copied, 26 repeaters on 13 nets, a segment at most 35 um
  eco: 105 output buffers, each driver more than 27 um from its pin
  eco: 161 cells added, 0 resized, 0 moved, 0 removed
  eco: 864 nets to route again

Its first router session stopped in its seventh round (615 violations) on
``[ERROR DRT-1231] Pin g_egress\[3\].u_egress.data_q\[167\]$_DFF_P_/SE
does not have access point``, a pin of the 101-pin scan enable net
``net1203``. The second session, with that net's wires off too, went
11,013, 2,200, 1,708, 1,020, 773, 633, 556, 524, 377, 353 and 336
violations in eleven rounds, about 6 minutes each, and was stopped. The
second form's 976 nets had reached no violation in nine rounds. The
output buffers sit in the top rows of the egress regions, beside the
flops and padded INVx1 cells whose pins already made that band the
hardest to route, and the flow does not add them for now. A clean-checkout
run of 5fddaf8, which has this round, was stopped in its ECO stage for the
same reason, with its detailed route kept.

The round
---------

The round of 72482b9, on a copy of the routed database in a checkout with
the same flow files, added 56 cells and routed 296 nets to no marker in
seven router rounds (2,942, 366, 174, 27, 25, 25 and 0 violations)::

  eco, routed: 256 slew, 0 capacitance misses
  eco: 708 nets over 80% of the slew limit, 677 drivers swapped to SLVT, 0 swaps undone for hold
  eco: 21 nets over the slew limit after the swaps
  eco: 1 drivers copied, 26 repeaters on 13 nets, a segment at most 35 um
  [INFO RSZ-0038] Inserted 7 buffers in 7 nets.
  [INFO RSZ-0032] Inserted 22 hold buffers.
  eco: 56 cells added, 0 resized, 0 moved, 0 removed
  eco: 296 nets to route again
  eco: routed in 3069 s
  eco: 0 router markers
  eco: 369 nets over 80% of the slew limit, 6 drivers swapped to SLVT, 0 swaps undone for hold
  eco, after the round: slow, setup WNS 13.3 ps TNS 0.0 ps, hold WNS -0.2 ps TNS -0.2 ps
  eco, after the round: fast, setup WNS 121.7 ps TNS 0.0 ps, hold WNS 3.5 ps TNS 0.0 ps
  eco, after the round: 2 slew, 0 capacitance misses

The two pins left are loads of ``_31647_`` (INVx8, eight loads over a
124 um box) at 320.19 and 320.10 ps. That net read 328.6 ps before the
round and just under the limit once its driver was swapped, so it was not
cut, and it ended 0.19 ps over after the round was routed. A margin on the
cut, such as cutting every net still over 95% of the limit after the
swaps, would have taken it. The round keeps its result because nothing
ended worse than before it (hold at SS was -5.7 ps before).

Sign-off
--------

The final stage, the views and ``make signoff`` then ran on that build
(``signoff run`` with ``--record``, then the project's own checks), in a
checkout whose flow files, views and pending list are those of 72482b9 and
6ce1a38, except that the pending list was emptied for this run. The
sign-off gave SIGNOFF FAIL on ``electrical`` alone, 28 checks passed::

  FAIL  electrical   11 of 13 items passed, 398 s
        fail slew/func/SS: 2 pins over; worst u_xbar.g4346/B 0.3202 ns (at most 0.32), u_xbar.g2955/B 0.3201 ns (at most 0.32)
        fail slew/shift/SS: 2 pins over; worst u_xbar.g4346/B 0.3202 ns (at most 0.32), u_xbar.g2955/B 0.3201 ns (at most 0.32)
  PASS  slack        45 of 45 items passed, 406 s
  PASS  drc          3 of 3 items passed, 1112 s
  SIGNOFF FAIL mfe (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, levels, faults, record

With the slew row in the pending list, as committed, the same figures give
SIGNOFF OPEN.

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO round of 4ba866b
     - ECO round of 72482b9
   * - Slew misses, SS / TT / FF
     - 47 / 14 / 22
     - 2 / 0 / 0
   * - Worst slew at SS
     - 415 ps (``eco_repeater_10/A``)
     - 320.2 ps (``u_xbar.g4346/B``)
   * - Worst slew at TT / FF
     - over the limit
     - 313.8 / 317.5 ps (``u_xbar.g3087/B``)
   * - Setup at SS, func
     - +3.9 ps
     - +13.5 ps (``head_bank_q`` to ``mask_q``)
   * - Output setup at SS
     - +7.2 ps (``eg_valid[2]``)
     - +13.3 ps (``eg_valid[2]``)
   * - Hold, func, SS / TT / FF
     - +0.6 / +1.9 / +3.4 ps
     - +0.4 / +4.9 / +3.4 ps (``in_data[2]`` at SS)
   * - Hold, shift, SS / TT / FF
     - -
     - +0.09 / +1.4 / +3.4 ps
   * - Port-register skew at SS, func
     - 43.1 ps
     - 43.1 ps (limit 46.85)
   * - Static drop, VDD / VSS
     - 1.890% / 1.588%
     - 1.890% / 1.589%
   * - Power at TT, workload
     - 84.98 mW
     - 85.01 mW
   * - Cells added by the round
     - 125
     - 56
   * - Nets routed again, router rounds
     - 775, 9
     - 296, 7
   * - Placed standard cells (``make check-size``)
     - 52,131
     - 52,062

The project's own checks on that build: ``check-size`` 52,062 placed
cells (+8.5%), ``check-cells`` (SLVT 1,086 of 52,074 instances, 2.1%),
``check-floorplan``, the scan shift simulation (16 chains, 9,987 bits) and
``xcheck`` pass, and each bad input fails. ``check-abstract`` passes at SS
(3.81 ps) and TT (3.38 ps) and fails at FF on the same 7 ``eg_data`` arcs
as before, worst 3.00 ps at ``eg_data[537]``.

Clean-checkout run
------------------

A ``make signoff`` from a clean checkout of 65597a1 with an empty build
folder ran synthesis to the detailed route. Its clock tree, global route
and routed databases have the MD5 sums of those of 43385c2, and its router
had the same count in each of its 30 rounds, ending with no marker. The
checkout was moved to 5fddaf8 during the detailed route and the make was
stopped while the router went on. Started again at 5fddaf8 once the router
had finished, it ran that commit's ECO round with the output buffers, which
was stopped with the trial above. Started once more at 72482b9, it made
only the ECO round and the stages after it. Its ECO round went
exactly as the one above (2,942, 366, 174, 27, 25, 25 and 0 router
violations, 0 markers). The views and the pending list of 6ce1a38 were in
the checkout when its sign-off started::

  OPEN  electrical   11 of 13 items passed, 352 s
        fail slew/func/SS: 2 pins over; worst u_xbar.g4346/B 0.3202 ns (at most 0.32), u_xbar.g2955/B 0.3201 ns (at most 0.32) [open: ...]
  PASS  rebuilt      4 of 4 items passed, 6 s
  SIGNOFF OPEN mfe (not signed off): 28 passed; open: electrical; not applicable: frozen, antenna, levels, faults, record

Its ``runs/signoff.csv`` equals the one of the copy above, line for line.
Its own checks gave the same results as those of the copy: check-size,
check-cells, check-floorplan, the scan shift simulation and xcheck pass,
each bad input fails, and check-abstract passes at SS (3.81 ps) and TT and
fails at FF on the same 7 arcs (worst 3.00 ps), so ``make signoff`` ended
with an error.

Hold at SS is within half a picosecond at ``in_data[2]`` in the functional
mode and 0.09 ps in the shift mode, so the ports' hold margin is the next
thing to watch. The SLVT share rose with the 683 swaps, and the
``check-cells`` figure below gives it.
