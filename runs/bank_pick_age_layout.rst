Layout with the pick by head age
================================

The RTL of the pick by head age and the credit-flag mend (72e49cc, see
``runs/bank_pick_age.rst``) was laid out once more from an empty build folder.
A first run of 72e49cc, which also mapped the crossbar without ABC's fanout
buffers, was stopped in global route: its starting utilization was 44.81%
against the target of 46% (the CI floorplan check failed), and the placer's
repair put the buffers back (2,218 buffers in 1,312 nets, 49,553 placed cells
after the tree), so a33950c maps the crossbar as before.

The run
-------

A clean checkout of a33950c ran ``make final`` from an empty build folder.
Before its ECO rounds began, the checkout was moved to 8538928, which gives
each round's router 14 threads; no stage before the ECO reads that script.
Detailed route took 6,277 s at 14 threads (32 iterations): 30,918
violations after the first, 11 from the 13th to the 16th, 2 from the 22nd, and
0 at the 32nd. The ECO's first round added 178 cells (output buffers on the
eg_data pins whose wire takes over 11 ps at FF among them) and routed 1,101
nets again. Its router had 9,724 violations after the first iteration and 86
after the ninth, about 50 minutes into the round, when the run was stopped.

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

Stage times (``times.txt``, seconds): synthesis 76, floorplan 23, power grid
89, scan 16, global placement 121, stitching 29, detailed placement 77, clock
tree 657, global route 1,436. detailed route 6,277.

Open
----

- The run was stopped in the first ECO round, so the ECO rounds, the views
  and the sign-off of this layout did not run. Its routed slew, setup and
  hold at every corner, skew, drop, power, abstract and own checks are not
  measured. ``make signoff`` rebuilds it from a clean checkout.
- ``mfe_ptr_queue``: a head at age 63 whose queue pops in a cycle that ends
  an epoch, with a step of 0 behind it, computes 64 and takes it for an
  underflow, so the head reads 0. It costs pick order only, for a head more
  than 252 replies old; it was found by reading the RTL and is not mended.
