Static IR drop on the bump grid
===============================

The sign-off run on the first routed layout failed its drop check on both
rails, with the first power grid (1.6 um M9 straps, one for each rail every
40 um, and 1.6 um M8 straps, one for each rail every 20 um)::

    FAIL  ir           0 of 2 items passed, 1171 s
            fail drop/VDD: 10.062 % (at most 3), 70.4 mV at g_link[6].u_queue.u_sram.u_macro (123.579, 46.512)
            fail drop/VSS: 6.1261 % (at most 3), 42.9 mV at g_link[6].u_queue.u_sram.u_macro (123.579, 46.512)

The whole block dropped 17 to 60 mV on VDD, so the grid above M6 was too
resistive for the 87 mW of the workload on 200 by 130 um, and the queue
macros added a hot spot of their own.

Drop analysis
-------------

Each candidate grid was judged with an analysis script in OpenROAD, outside
the flow. It reads a copy of the routed database, removes the grid, builds
the candidate with pdngen and runs ``analyze_power_grid`` on one net. The
layers get sign-off's resistances (M5 0.463, M6 0.38, M7 to M9 0.401 ohm a
square; V4 and V5 11.8, V6 and V7 8.2, V8 6.3 ohm a cut). Each instance draws
the power of the sign-off power run of the workload, and each macro 3.5 mW
(64x256) or 0.6 mW (64x21) more, 87.0 mW in all. Feed points are 1.6 um
boxes on M9. With the old grid and sign-off's feed points, the script gave
70.4 mV on VDD and 42.9 mV on VSS at the same queue macro, exactly as
sign-off did.

Cause
-----

Setting the resistance of the upper layers to nearly zero, one more layer at
a time, shows where the 70.4 mV of VDD arose (differences of the worst drop,
from the analysis script):

.. list-table::
   :header-rows: 1

   * - Layers
     - Drop (mV)
   * - M9 and V8
     - 43.4
   * - M8 and V7
     - 5.6
   * - M7 and V6
     - 5.5
   * - M6 and V5
     - 11.6
   * - M5 and below
     - 4.3

Most of the drop was in M9. Each bump fed one 1.6 um box on a 1.6 um strap
(0.25 ohm a um), and the strap carried all of that bump's current along the
column. A bump lands on a pad about 16 um wide, which covers more of the
strap than that box. The second cause was the queue macros. Each draws
3.6 mW on 62 um2, and its current ran from its M4 pins along the M6 straps
to the sparse core M7, none of which crosses the east queue column. With
M7 and every layer above it ideal, the drop there was still 21.4 mV.

Fix
---

``flow/pdn.tcl`` now builds:

- three 2 um M9 straps of each rail under every bump column, 6 um apart, so
  that all three lie under the pad of their rail;
- a 2 um M8 strap of each rail every 10 um (2 um is M8's maximum width);
- two 0.544 um M7 pairs over each queue macro, in a grid of their own,
  joined to M6 below and M8 above.

The core's M5, M6 and M7 straps, the via cut pitches (V6 0.078 um, V8
0.114 um) and the 40 um bump pitch of each rail are unchanged. The M9
straps remain the block's supply pins. The sign-off configuration now feeds
each bump at nine points, three on each strap under its pad.

Results
-------

.. list-table::
   :header-rows: 1

   * - Grid
     - Feed points for each bump
     - VDD
     - VSS
     - Analysis
   * - old
     - one
     - 70.4 mV, 10.06%
     - 42.9 mV, 6.13%
     - sign-off, and script (same figures)
   * - old
     - three, along its one strap
     - 30.0 mV, 4.29%
     - 35.6 mV, 5.09%
     - script
   * - new
     - one
     - 32.1 mV, 4.59%
     - 21.7 mV, 3.10%
     - script
   * - new
     - nine
     - 13.7 mV, 1.96%
     - 13.1 mV, 1.88%
     - script
   * - new
     - nine
     - 13.7 mV, 1.956%
     - 13.1 mV, 1.878%
     - sign-off, ``--only ir``

The last row is the sign-off command, run on the routed database with the
new grid built in by the script above, with a copy of ``signoff/mfe.toml``
that points at it::

    PASS  ir           2 of 2 items passed, 663 s
            note: static, with ideal supplies: VDD at the 135 points of power.sources; VSS at the 135 points of power.sources

Its worst points are a queue macro (``g_link[2]``, at 90.693, 46.512) on VDD
and the clock buffer beside it (``macro_clock_buffer_7``) on VSS.

Each part of the fix was also taken out alone, in the analysis script on
VDD with nine feed points a bump:

.. list-table::
   :header-rows: 1

   * - Variant
     - VDD drop
   * - new grid
     - 13.7 mV
   * - one M9 strap a column (three feed points on it)
     - 18.0 mV
   * - M8 strap of each rail every 20 um
     - 25.4 mV
   * - no M7 over the queue macros
     - 22.1 mV
   * - one M7 pair over each queue macro
     - 14.7 mV (VSS 15.0 mV)

Note that the new grid passes only with the pad model of the feed points.
With one point a bump it still drops 4.59% on VDD.

Not checked
-----------

The new grid was built on the routed database, whose signal wires were
routed around the old grid, so neither the routing check nor DRC was run on
that copy. The stage itself ran on the new floorplan in 1 min 34 s, and
``check_power_grid`` passed on VDD and VSS. Whether global routing still
clears the centre channel, and whether the deck accepts the wider M8 and M9
straps and the new M7 straps, is known only after the next full run.
