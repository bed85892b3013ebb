Layout with the pick by head age
================================

The RTL of the pick by head age and the credit-flag mend (72e49cc, see
``runs/bank_pick_age.rst``) was laid out once more from an empty build folder
and signed off. A first run of 72e49cc, which also mapped the crossbar
without ABC's fanout buffers, was stopped in global route: its starting
utilization was 44.81% against the target of 46% (the CI floorplan check
failed), and the placer's repair put the buffers back (2,218 buffers in 1,312
nets, 49,553 placed cells after the tree), so a33950c maps the crossbar as
before.

The run
-------

A clean checkout of a33950c ran ``make final`` from an empty build folder.
Before its ECO rounds began, the checkout was moved to 8538928, which gives
each round's router 14 threads; no stage before the ECO reads that script.
Detailed route took 6,277 s at 14 threads (32 iterations): 30,918
violations after the first, 11 from the 13th to the 16th, 2 from the 22nd, and
0 at the 32nd.

The three ECO rounds then ran to the end:

- Round 1 swapped 474 weak drivers for their SLVT twins, added 147 repeaters
  on 42 crossbar nets, one driver copy, 19 output buffers on ``eg_data``
  pins whose wire took over 11 ps at FF and 11 hold buffers (178 cells), and
  routed 1,102 nets again. Its router stopped twice on DRT-1231 (the SE pins
  of ``g_bank[2].u_bank.port_data_q[207]`` and
  ``g_egress[6].u_egress.data_q[208]``); the third session took those nets'
  wires off too and routed to 0 markers in 1,867 s. The round took 3,925 s.
- Round 2 added 15 repeaters on 4 nets and one driver copy, routed 123 nets
  (one DRT-1231 stop), 0 markers, 2,620 s.
- Round 3 added 2 cells, routed 20 nets, 0 markers, 1,276 s.

.. list-table::
   :header-rows: 1

   * - Stage
     - Placed cells
     - Setup, SS (ps)
     - Hold (ps)
     - Notes
   * - synthesis
     - 46,194 cells
     - -
     - -
     - 45,572 for the RTL of 71abbf3 with the same script
   * - detailed placement
     - 47,441
     - -1.5 (ideal clocks)
     - -
     - 46,946 for the RTL of 71abbf3; 775 repair buffers in 342 nets
   * - clock tree
     - 49,510
     - +3.9
     - -5.9 (FF)
     - 333 hold buffers
   * - global route
     - 51,377
     - +18.2
     - +1.5 (FF)
     - before repair -39.4 ps setup, -13.0 ps hold at FF and 1,122 slew
       misses; 1,092 slew buffers, 542 hold buffers; 11 slew misses left
   * - detailed route
     - 52,048
     - +28.1
     - +14.8 (FF)
     - 671 hold buffers before routing (15 ps margin); 0 router markers
   * - ECO round 1, extracted
     - 52,226
     - +9.4
     - +4.0 (FF)
     - was +21.5 and -4.1 on the extraction of the routed database; 19 slew
       misses left in the round's own count
   * - ECO round 3, extracted
     - 52,244
     - +9.0
     - +4.0 (FF)
     - 0 slew misses
   * - port timing ECO, extracted
     - 52,253
     - +9.0
     - +4.0 (FF)
     - 4 output buffers, 5 hold buffers, 4 clock pins moved, 0 router markers

Setup and hold of the ECO stages are the rounds' own extraction at SS and
FF. Stage times (``times.txt``, seconds): synthesis 76, floorplan 23, power
grid 89, scan 16, global placement 121, stitching 29, detailed placement 77,
clock tree 657, global route 1,436, detailed route 6,277, ECO rounds 3,925,
2,620 and 1,276, port timing ECO 1,549, final 26, GDS 12.

First sign-off, before the port timing ECO
------------------------------------------

``signoff run`` on the final database of round 3 (not recorded, views not
yet committed) failed two checks. ``rebuilt`` failed because ``views/`` still
held the files of 22ff95c, and ``clocks`` failed on the port skew at SS and
TT and on one clock pin's slew at TT::

    fail port_skew/func/SS/clk: 0.055657 ns (at most 0.04685), u_ingress.beat_tag_q[3]$_DFF_P_/CLK at 0.3805, mean 0.3248; 3 of 2555 port registers over
    fail slew/func/TT: 63.942 ps (at most 60), g_bank[3].u_bank.port_addr_q[4]$_DFF_P_/CLK; 1 of 8403 pins over
    fail port_skew/func/TT/clk: 0.048385 ns (at most 0.04685), u_ingress.beat_tag_q[3]$_DFF_P_/CLK at 0.2894, mean 0.241; 2 of 2555 port registers over

Every other check passed. The three late registers are ingress tag flops
(``u_ingress.beat_tag_q[3]``, ``[6]``, ``[8]``) placed at about (157, 24) um,
beside link 7's queue registers, on two leaves fed from
``clkbuf_5_21__f_clk_regs`` over a long wire: the leaf buffer saw 110.6 ps of
input slew and took 50.1 ps, and the flops saw ``clk`` at 378.8 to 380.5 ps
at SS against a mean of 324.8 ps. The bank address flop hung straight on
``clknet_5_23__leaf_clk_regs``, 50 um from its driver, with 68.8 ps of slew
at SS. The project's abstract check failed at FF on one arc::

    check_abstract: FAIL eg_data[779] output rise from clk: flat 247.16 ps, abstract 244.41 ps

That output leaves an INVx1 over a 9.87 ps wire at 67 ps of slew, under the
rounds' 11 ps threshold for an output buffer, while ``eg_data[553]`` and
``[1361]`` passed at 10.81 and 10.57 ps.

The port timing ECO
-------------------

``flow/eco_port_timing.tcl`` (stage ``14_port``) runs after round 3. It moves
the clock pin of each port register over 38 ps from the mean at SS to the
nearest leaf of the same gating clocked between the mean and 36 ps after
it, and each clock pin over 58 ps of slew at SS to a nearby leaf clocked
within 30 ps of its own arrival. It buffers every output whose wire takes
over 9.8 ps at FF, repairs hold with the rounds' 3 ps margin and routes the
changed nets. Moving the leaves' buffers in place of single registers was
tried first in the stage's choosing session and rejected: on that
session's estimate the whole late region then launched up to 58 ps earlier,
and its short paths to ``u_alloc.grant_tag_q`` and queue registers missed
hold by up to 39 ps at FF. Moving the three flops alone costs only their scan shift paths to the
next flop of the chain (``g_link[7].u_queue.tail_tag_q[2]/SI`` and
``g_link[7].u_queue.next_tag_q[5]/SI``), which the hold repair buffered.
The stage's log::

    eco_port: move u_ingress.beat_tag_q[3]$_DFF_P_/CLK (port register at 380.5 ps, 55.7 ps from the mean) to clknet_leaf_326_clk_regs, registers at 358.7 ps, 13.2 um away
    eco_port: move g_bank[3].u_bank.port_addr_q[4]$_DFF_P_/CLK (clock slew 68.8 ps at SS, arrival 327.0 ps) to clknet_leaf_312_clk_regs, registers at 354.2 ps, 5.1 um away
    eco: 4 outputs where the wire to the pin takes more than 9.8 ps at FF (worst eg_data[553], 10.81 ps), 0 outputs without a timed path
    [INFO RSZ-0032] Inserted 5 hold buffers.
    eco_port: 0 router markers
    eco_port: u_ingress.beat_tag_q[3]$_DFF_P_ at 363.0 ps at SS, slew 27.5 ps
    eco_port: g_bank[3].u_bank.port_addr_q[4]$_DFF_P_ at 355.1 ps at SS, slew 22.4 ps

An earlier form of the stage, with the clock moves only (commit 0a77951),
gave the same moves, 4 hold buffers and 0 markers; it was replaced before its
views were built, when the abstract miss was found.

Sign-off
--------

The checkout was moved to eec95b2, which commits the views of this layout,
and ``make signoff`` ran the whole sign-off with ``--record`` and the
project's own checks. Every stage's inputs were unchanged, so no stage ran
again::

    SIGNOFF PASS mfe: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the port timing ECO
     - Signed off
   * - port skew, ``clk``, SS / TT / FF (limit 46.85 ps)
     - 55.7 / 48.4 / passed
     - 38.5 / 30.9 / 27.5 ps
   * - clock pin slew at TT (limit 60 ps)
     - 63.9 ps
     - 34.5 ps
   * - abstract against flat timing at FF
     - 2.74 ps on ``eg_data[779]``, failing
     - 2.37 ps on ``eg_data[1356]``, passing
   * - setup at SS, TT, FF
     - +9.02 ps at SS
     - +9.02 / +96.9 / +136.5 ps
   * - hold at SS, TT, FF
     - +4.73 ps at SS
     - +4.73 / +7.27 / +5.10 ps
   * - worst slew (limit 320 ps)
     - passed
     - 312.3 ps at SS (``g_bank[1].u_bank.g33/A``)
   * - static drop, VDD / VSS
     - passed
     - 1.941% / 1.468%
   * - workload power at TT
     - passed
     - 84.95 mW (55.04 mW macros)
   * - placed standard cells
     - 52,244
     - 52,253 (+8.9% of 48,000)

The own checks all passed: placed size (52,253, +8.9%), approved cells
(SLVT 692 of 52,265 instances, 1.3%), floorplan, scan shift through 16
chains (8,371 flops, 10,045 bits, no mismatch), four-state simulation (437
edges, no unknown control output) and the abstract at SS, TT and FF (worst
2.65, 2.44 and 2.37 ps), each with its bad input failing as it must.

Open
----

- ``mfe_ptr_queue``: a head at age 63 whose queue pops in a cycle that ends
  an epoch, with a step of 0 behind it, computes 64 and takes it for an
  underflow, so the head reads 0. It costs pick order only, for a head more
  than 252 replies old; it was found by reading the RTL and is not mended.
- The port timing ECO's router handling repeats the DRT-1231 steps of
  ``flow/eco.tcl`` (the duplicates tool lists the 12 lines). Sharing them
  changes ``flow/eco.tcl`` and so runs the three rounds again (about 2 h);
  that was left for the next full run.
- Setup at SS is +9.0 ps and hold +4.7 ps, inside the sign-off's 5% OCV.
  The hold margin of 15 ps before routing still costs most of the size
  headroom: 547 cells remain under the 52,800 bound.
