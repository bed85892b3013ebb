Layout with the pick order of the same cycle
============================================

The RTL of the pick order taken from the ages of the same cycle (873144d,
``runs/bank_pick_order.rst``) was laid out from an empty build folder. The
run has no views or sign-off yet.

The run
-------

A checkout with that RTL ran ``make place`` and ``make final``. Placement
met timing with ideal clocks, and global route had no overflow:

.. list-table::
   :header-rows: 1

   * - Stage
     - Placed cells
     - Setup, SS (ps)
     - Hold (ps)
     - Notes
   * - synthesis
     - 46,371 cells
     - -
     - -
     - 46,194 for the registered order (a33950c)
   * - detailed placement
     - 47,756
     - +0.39 (ideal clocks)
     - -
     - 47,441 and -1.5 ps for a33950c
   * - clock tree
     - 49,968
     - +1.0
     - -5.2 (FF)
     - 
   * - global route
     - 52,070
     - +30.4
     - +0.6 (FF)
     - 0 overflow, largest use 38% (M2); 1,164 repair buffers, 789 hold
       buffers at a 10 ps margin
   * - detailed route, hold margin 15 ps (stopped)
     - 53,042 after the hold repair
     - -
     - -
     - 972 hold buffers on 990 endpoints
   * - detailed route, hold margin 10 ps
     - 52,085
     - +30.4 (estimate)
     - +10.0 (FF, estimate)
     - 15 hold buffers, 0 router markers, 2,077 s
   * - ECO round 1, first form
     - 52,358 in the round
     - +24.2
     - +1.7 (FF)
     - was +27.4 and -19.9 (SS) on the extraction of the routed database;
       1 router marker, so the round kept its input

The detailed route stage repaired hold to a margin of 15 ps before routing.
At the global route estimate, 979 of the 990 endpoints below that margin
already had 9 to 15 ps (hold repair at the global route stage works to
10 ps), so the 972 buffers were margin only, and they took the design over
the 52,800 cells that the size check allows. The stage was stopped and
runs at the global route stage's 10 ps margin since f08e324. It then added
15 buffers, and the router reached 0 markers in 2,077 s (6,277 s for
a33950c at the larger margin).

The first ECO round swapped 445 drivers to SLVT, added 165 repeaters on 47
nets, 3 driver copies, 13 output buffers and the hold buffers (273 cells in
all), and routed 1,649 nets again after one DRT-1231 restart. Its result was
better in every figure but one::

    eco, after the round: slow, setup WNS 24.2 ps TNS 0.0 ps, hold WNS 5.4 ps TNS 0.0 ps
    eco, after the round: fast, setup WNS 138.6 ps TNS 0.0 ps, hold WNS 1.7 ps TNS 0.0 ps
    eco: kept 10_route.odb, because the round left worse: markers 1 (was 0)

The marker is a short on M4 between VSS and ``eg_data_530_eco_logic``, the
net of the new output buffer of ``eg_data[530]``, at (72.6, 128.0) um near
the north edge. Because the round kept its input, the second round started
from the same database, made the same edits and left the same marker, and
the third would have done the same. The run was stopped in its third round.

Since then a round before the last may leave up to 10 router markers,
which the next round takes the wires off and routes again. The ECO rounds
ran again from the routed database with that rule:

.. list-table::
   :header-rows: 1

   * - Round
     - Cells added
     - Setup, SS (ps)
     - Hold, SS / FF (ps)
     - Slew misses
     - Router markers
     - Time (s)
   * - 1
     - 273
     - +24.2
     - +5.4 / +1.7
     - 56
     - 1
     - 2,207
   * - 2
     - 69
     - +24.4
     - +5.4 / +2.7
     - 0
     - 1
     - 1,140
   * - 3
     - 3
     - +24.4
     - +5.4 / +3.0
     - 0
     - 0
     - 752

Round 2 took the wires off the marked net and routed it again, and the
router left the same short. The buffer (``eg_data_530_eco_output_buffer``,
BUFx4 at (78.0, 123.4) um) is fed from ``g_egress[2].u_egress.g249``, and
that net meets a VSS shape on M4 at (72.6, 128.0) um. Round 3 added three
hold buffers, routed 19 nets again and left no marker, so the short was
routed away without moving the buffer.

The port timing ECO then moved three clock pins, added 4 cells and left no
marker (setup +24.4 ps, hold +5.4 ps at SS and +2.9 ps at FF, 863 s). Its
views were built in a scratch checkout, and ``signoff run`` of that
checkout without ``--record`` gave SIGNOFF PASS (30 checks passed, setup
slack 24.4 ps, hold slack 2.9 ps, 85.10 mW). The project's own checks were
not run on it, and the layout is not kept, because the RTL changed after it
(``runs/ingress_ready_lock.rst``).
