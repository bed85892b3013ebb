Sign-off of the clean run of 43385c2
====================================

``make signoff`` ran from a clean checkout with an empty build folder
(``/work/kabale-relF``, build ``/var/cache/kabale-mfe/relF/build``). It was
started at cf88192 and moved to 43385c2 before its detailed placement and
again before its clock tree stage. The stages before each move have the
same inputs in both commits, so every result is that of 43385c2. The causes
behind its changes are in ``runs/closure_causes.rst``.

Stage times in seconds at 8 threads (detailed route at 14)::

    1_synth 84   2_floorplan 16   3_pdn 82   4_scan 16   5_global_place 169
    6_stitch 34  7_place 78   8_cts 835   9_global_route 1671
    10_route 7772   11_eco 2585   final 38   gds 14   views 297

Detailed route
--------------

The router went from 30,648 violations after its first round to 3,043 after
the fourth and 0 at the thirtieth (iteration 29), in 7,772 s. The INVx1
arrays of the egress regions, where the last markers of bafa205 and 9276b9f
lay, left none. The stage's hold repair at its new 15 ps margin inserted
1,026 buffers.

ECO round
---------

The round extracted the routed wires and found setup -0.2 ps at SS, hold
-5.7 ps at SS and -4.1 ps at FF (``in_data[1]`` into its capture flop) and
256 pins over the slew limit at SS. It added 96 cells and resized one,
took the wires off 581 nets (390 of them on cells beside the changed
ones), and routed them again in 2,408 s: 5,733 violations after the first
round, 461 after the second and 0 after the ninth. It kept its result::

    eco, after the round: slow, setup WNS 4.3 ps TNS 0.0 ps, hold WNS 1.0 ps TNS 0.0 ps
    eco, after the round: fast, setup WNS 128.3 ps TNS 0.0 ps, hold WNS 3.1 ps TNS 0.0 ps
    eco, after the round: 100 slew, 0 capacitance misses
    eco: 0 router markers

Sign-off
--------

The run's own sign-off read the pending list of 43385c2, whose rows for
the checks that failed on 9276b9f were now met, so it ended in SIGNOFF FAIL
on those stale rows alone. The same sign-off of the same build, run again
with the pending list of 3f6f32f (stale rows removed, the committed views
replaced by this run's), is the recorded one (``runs/signoff.csv``). Its
verdict is in ``runs/signoff_release.rst``. The sign-off of the routed
layout before the ECO round (``make signoff ECO=0`` on a copy of the build,
in ``/work/kabale-relG``) is the second column.

.. list-table::
   :header-rows: 1

   * - Check
     - After the ECO round
     - Before the ECO round
   * - setup, func, SS
     - +4.3 ps (``g_link[0].u_queue.head_bank_q[2]`` to ``u_mask_table.mask_q[538]``)
     - -0.18 ps, 1 endpoint
   * - output setup, func, SS
     - +9.2 ps (``eg_valid[2]``)
     - +13.6 ps (``eg_valid[2]``)
   * - hold, SS, TT, FF, both modes
     - +2.8 ps SS, +5.6 ps TT, +3.1 ps FF
     - -5.9 ps SS, -2.6 ps TT, -4.2 ps FF (``in_data[1]``)
   * - slew, SS, TT, FF
     - 88, 57, 60 pins (worst ``u_xbar.g2784/B``, 660 ps at SS)
     - 244, 44, 44 pins (worst ``u_xbar.g4508/B``, 511 ps at SS)
   * - port-register skew, SS
     - 42.4 ps (``g_link[3].u_queue.read_ptr_q[1]``, limit 46.85)
     - 42.9 ps (the same register)
   * - static drop
     - VDD 1.890%, VSS 1.587%
     - VDD 1.889%, VSS 1.587%
   * - power, workload at TT
     - 84.97 mW (macros 55.03 mW)
     - 84.94 mW
   * - routing, lvs, drc
     - 0 shorts, 0 opens, 0 router violations; drc 258 rules on 62 of 308 windows
     - the same
   * - equiv, rtl, gatesim, structure, crossings
     - pass (rtl: 2 of 28,604 points on 20,000 random cycles)
     - pass
   * - placed cells
     - 52,102 (+8.5% on 48,000)
     - 52,006

Project checks on the final netlist (``make -k own-checks``): check-size
52,102 placed standard cells (pass), check-cells (SLVT 465 of 52,114
instances, 0.9%, pass), floorplan and scan targets (pass), scan shift
simulation (16 chains, 9,987 bits, no mismatch), four-state simulation (437
edges, no unknown control output), each with its bad-input run failing as
it must. The abstract check is reported in ``runs/abstract_check.rst``.

What remains is slew on the crossbar. The ECO round cut the pins over the
limit from 244 to 88 at SS, while the worst one rose from 511 to 660 ps
(``u_xbar.g2784/B``). The cause of that rise was not traced.
