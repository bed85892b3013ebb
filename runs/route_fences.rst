Clean-checkout run with the egress fences
=========================================

``make signoff`` was started on a clean clone of commit 2c4e6b1, with an
empty build folder, to take the new flow (egress fences, leaf-ordered
chains, input buffers, repair on routed estimates, the new power grid and
the repaired ECO stage) to GDS and the full sign-off. It reached detailed
routing, which converged too slowly to finish, and it was stopped in the
twelfth round. No routed database was written, so nothing after global
route was measured on this layout.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - synthesis
     - 85
     -
   * - floorplan, power grid, scan replacement
     - 18, 99, 20
     - ``check_power_grid`` passed on VDD and VSS
   * - global placement (two placements, fences)
     - 228
     -
   * - scan stitching
     - 37
     - ``scripts/check_floorplan.tcl`` passed on its database, and so did
       ``signoff run --early`` (placement, exceptions, constrained, sdc)
   * - detailed placement
     - 81
     - 46,713 instances, WNS -0.2 ps
   * - clock tree
     - 458
     - 513 hold buffers, setup +4.6 ps, hold +3.1 ps (SS), -1.7 ps (FF)
   * - global route with repair
     - 1,040
     - no overflow, setup +5.2 ps, hold -4.7 ps (SS), -11.6 ps (FF),
       344 slew misses, 50,091 instances
   * - detailed route
     - stopped after 2 h 11 min
     - 257 violations after round 11

The database of each stage up to global route was identical to that of the
separate runs in ``runs/egress_fence.rst``, the figures digit for digit.

Detailed route
--------------

The router's rounds, from its log (elapsed time on 8 threads; other jobs
shared the machine during rounds 0 to 2)::

    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 100% with 27889 violations.
    [INFO DRT-0267] cpu time = 02:29:44, elapsed time = 00:20:22, memory = 9650.80 (MB), peak = 10402.16 (MB)

.. list-table::
   :header-rows: 1

   * - Round
     - Violations, this run
     - Violations, first layout
     - Minutes, this run
   * - 0
     - 27,889
     - 14,893
     - 20.4
   * - 1
     - 13,125
     - 2,949
     - 20.0
   * - 2
     - 12,839
     - 2,485
     - 17.5
   * - 3
     - 4,276
     - 50
     - 11.5
   * - 4
     - 2,515
     - 20
     - 6.3
   * - 5
     - 1,832
     - 13
     - 4.5
   * - 6
     - 1,402
     - 13
     - 3.7
   * - 7
     - 1,198
     - 0
     - 3.9
   * - 8
     - 1,008
     -
     - 6.2
   * - 9
     - 675
     -
     - 7.6
   * - 10
     - 373
     -
     - 7.6
   * - 11
     - 257
     -
     - 9.7

The first layout routed clean in 8 rounds. This one started with twice the
violations and fell by only 15 to 45% a round from round 4 on, while each
round took longer. At that rate it needed another ten rounds or more, and it
was stopped. Global route had reported no overflow for either layout, with
the same 12% derate.

Cause
-----

Not settled. Three things changed between the two layouts: the egress
fences put each link's 547 cells at 70% density right under its 271 pins;
the power grid added two M7 pairs over each queue macro and doubled the M8
straps (so more V7 arrays stand on the core's M7 straps); and the global
route stage now repairs, adding 640 slew buffers and about 500 hold
buffers. The global route wire length fell from 865,141 um to 778,342 um
with the fences, so the demand as a whole went down, and the trouble is
local.

Where the violations are
------------------------

To find them, a separate router session on the same global-route database
wrote its markers after two rounds (``-droute_end_iter 2``,
``-drc_report_iter_step 1``, 14 threads), with the same counts as the run
above (27,889 and 13,125). Its 13,578 markers by place, in tiles of 20 um by
10 um (rows from north to south, columns from west to east)::

    y (um)  x: 0    20   40   60   80  100  120  140  160  180  200
    130        126  254   19  203   88   77   35  246  248   15  171
    120        127  241  560 1462 1314  664  775 1200  831   72   52
    110          0    9  144  370  399  372  320  342  164    0    0
    100          0    0   32  304  256  125  117  134   41    0    0
     90          0    3   38  114  138   31   42   54   68   28    1
     80 and below: under 110 a tile

Over nine in ten lie from y = 90 um north, and half in the row of tiles from
y = 120 to 130 um, which holds the lower edge of the fences (at 127.2 um)
and the cells packed against it. The cell area in tiles of 20 by 5 um,
read from the global-route database, shows the same strip: 54 to 74% of the
area between x = 40 and 180 um and y = 120 and 130 um, against 1 to 16%
west of x = 40 um and east of x = 180 um at the same height. The second
global placement pulled the crossbar's last stages and their repair buffers
against the fences from below, into a strip that the global route's 12%
derate does not see as full. Most markers are end-of-line keep-outs, shorts
and spacing on M2 to M4, where the pins of that strip and of the fenced
flops are reached.

The next run should spread that strip before routing rather than derate
the router. Four changes to the second global placement were judged at
detailed placement only, each from the clean run's scan database in a
folder of its own, by the cell area in tiles of 20 by 5 um between x = 40
and 180 um:

.. list-table::
   :header-rows: 1

   * - Change
     - y = 125 to 130 um
     - y = 120 to 125 um
     - Result
   * - none (the clean run)
     - 56 to 70%
     - 50 to 64%
     - WNS -0.2 ps
   * - ``-routability_driven``
     - 56 to 70%
     - 50 to 64%
     - the same placement, cell for cell in these figures
   * - fence density 0.5 (deeper regions)
     - 18 to 65%
     - 70 to 91%
     - the strip only moves south with the fences' edge
   * - target density 0.53 for the second placement
     - 54 to 69%
     - 44 to 54%
     - some spreading below the strip, WNS -1.9 ps
   * - partial blockage (35%) 6 um deep under each fence
     - -
     - -
     - legalization failed (DPL-0033, 138 cells off their rows)

None of them clears the strip, so none was taken into the flow. Still
untried: fences whose lower edge is not one straight line, room for the
crossbar's last stages inside the regions, and a lower fence density with
a lower target density together. Only a detailed route tells which helps.

What was not run
----------------

The ECO round, the final stage, GDS, the views, the sign-off run and the
project's own checks on the final netlist. The sign-off figures of the new
flow (timing on extracted wires, IR drop, port skew, DRC, LVS) therefore
do not exist yet, and ``signoff/pending`` keeps the first layout's figures
with what the new flow measured before routing.
