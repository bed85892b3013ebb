Clean run of 9276b9f to its ECO round
=====================================

``make signoff`` of commit 9276b9f from a clean checkout, 8 threads, with
the clock tree stage of ``runs/clock_tree_hold.rst``. This record covers
the run up to its ECO round. The sign-off of its layout had not run when it
was written. Every figure is from the stage logs in ``build/flow/logs/`` or
from a timing session on ``10_route.odb`` with the ECO stage's extraction
(``11_eco_routed.spef``, OpenRCX with the kit's rules) read at SS and FF and
the functional constraints.

Stage times
-----------

======================  =========
Stage                   Time (s)
======================  =========
synthesis               84
floorplan               16
power grid              82
scan replacement        14
global placement        148
scan stitching          36
detailed placement      90
clock tree              691
global route            1,124
detailed route          9,450
======================  =========

The clock tree stage shared the machine with two other runs. Detailed route
took 40 rounds, the bound that ``flow/detail_route.tcl`` sets::

  [INFO DRT-0199]   Number of violations = 29109.
  [INFO DRT-0199]   Number of violations = 2800.
  [INFO DRT-0199]   Number of violations = 137.
  [INFO DRT-0199]   Number of violations = 1.
  detail route: 1 markers

The last marker is a short between two signal nets on M2, in egress link
6's region, 1.6 um from the M3 short of the bafa205 run::

  violation type: Short
          srcs: net:_04023_ net:_04078_
          bbox = (169.6270, 126.1620) - (169.6550, 126.1800) on Layer M2

The ECO round names both nets and routes them again. Its result is not yet
known.

Routed timing before the ECO round
----------------------------------

The estimate margins of ``runs/estimate_correlation.rst`` were in this run.
The routed layout came out close to its global route:

.. list-table::
   :header-rows: 1

   * - Figure, routed and extracted, before the ECO round
     - bafa205
     - 9276b9f
   * - Setup at SS, internal
     - -9.4 ps on 15 endpoints
     - -7.5 ps on 9 endpoints, TNS -35.6 ps
   * - Setup at SS, ``eg_valid``
     - -12.5 ps (``eg_valid[1]``)
     - +10.2 ps (``eg_valid[0]``)
   * - Setup at SS, ``in_ready``
     - not a miss
     - +45.0 ps
   * - Hold at FF
     - -21.7 ps on 123 endpoints
     - -2.4 ps on 2 endpoints
   * - Hold at SS
     - -14.5 ps
     - -0.9 ps on 1 endpoint
   * - Slew misses at SS, worst
     - 1,688, 567 ps
     - 449, 643 ps (``u_xbar.g10031/B2``)
   * - Router markers
     - 1 (M3 short to VDD)
     - 1 (M2 short between signals)
   * - Placed standard cells
     - 49,881
     - 50,573

The figures of bafa205 are from its sign-off before the ECO round
(``runs/signoff_fences.rst``); those of 9276b9f are from the flow's own
extraction, so they are close to but not the sign-off's.

The setup miss is no longer the allocation loop. It starts at the ingress
port register ``beat_valid_q``, clocked 36 ps later than the mask table
register that it reaches, with OCV::

  331.8  331.8   clock network delay (propagated)
    0.0  331.8 ^ u_ingress.beat_valid_q$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
  ...
    0.0 1205.3 v u_mask_table.mask_q[10]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)
  295.7 1232.7   clock network delay (propagated)
   -7.5   slack (VIOLATED)

The output of link 0's reset copy now meets its budget at the pin
(``g_egress[0].u_egress.u_reset_stage.sync_q`` to ``eg_valid[0]``,
478.8 ps of 489.0 ps). The slew misses are all on the crossbar's read
data, as in bafa205.

The ECO round
-------------

The round repaired what was left with 118 cells and routed 835 nets again::

  [INFO RSZ-0038] Inserted 102 buffers in 122 nets.
       final |       0 |       2 |        0 |      0 |     0 |    +0.0% |    7.603 |        0.0 |        0.0 |      0 | u_mask_table.mask_q\[582\]$_SDFF_PN0_/D
       final |       0 |      16 |            0 |    +0.0% |   3.324 |   0.000 | u_ingress.beat_data_q[199]$_DFF_P_/D
  eco: 118 cells added, 6 resized, 2 moved, 0 removed
  eco: 835 nets to route again

Its detailed route started from the whole routed database with those nets'
wires removed, and its first round ended with 8,727 violations::

  [INFO DRT-0199]   Number of violations = 8727.

The round was stopped in its second router round, about 30 minutes in, because it
would not finish in the time left, so the routed database before the ECO
round is the best layout of this run. The final database, GDS and views of
that layout were built with ``make signoff ECO=0`` in a checkout of commit
0cf8410, whose flow inputs up to the views are those of 9276b9f, on a copy
of this run's build folder. Commit 0cf8410 fixed ``flow/views.tcl``, which
stopped after ``mfe_TT.lib`` with ``invoked "return" outside of a proc``.

Sign-off of the routed layout before the ECO round
--------------------------------------------------

``make signoff ECO=0`` in that checkout ran the whole sign-off on the
routed layout before the ECO round, in both modes at every corner::

  SIGNOFF FAIL mfe (not signed off): 16 passed; failed: gatesim, equiv, rtl, structure, crossings, power, ir, clocks, electrical, rebuilt; open: routing, lvs, slack

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - setup -7.5 ps at SS on 9 endpoints; hold -1.2 ps (SS) and -1.1 ps
       (FF) on ``in_data[1]`` into ``beat_data_q[1]``; TT hold passes
   * - electrical
     - slew over 320 ps on 449 pins at SS, 111 at TT and 79 at FF (worst
       ``u_xbar.g10031/B2``, 643 ps); every port has its buffer
   * - clocks
     - ``u_ingress.beat_tag_q[8]`` 48.6 ps after the mean of 316.1 ps at SS,
       over the 46.85 ps window; 1 of 2,559 port registers
   * - routing, lvs
     - the router's M2 short between ``_04023_`` and ``_04078_``
   * - structure, equiv, rtl, gatesim
     - the logic net named ``in_ready`` is joined to the port in the
       written netlist: a loop, two drivers, ``in_ready`` and six ingress
       registers unequal, and every gate-level run failing at its first
       edge
   * - power, ir
     - not measured, because their workload run fails on the same net
   * - crossings
     - ``u_core_reset.meta_q`` feeds the nine reset copies as well as
       ``sync_q``
   * - rebuilt
     - the committed views are those of bafa205
   * - drc, mutants, coverage, bench, size, placement, grid, macros,
       design, corners, parasitics, lock, goals and the rest
     - pass

Commit 1c28ec0 keeps each buffered output's own net on its port and moves
the logic to a new net; on the placed netlist of this run's placement the
port is then driven by its buffer alone. The crossing failure needs a
change to the reset copies of 0580d0a.
