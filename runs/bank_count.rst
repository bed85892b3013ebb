Bank count
==========

The architecture allows 3 to 6 banks and asks for the count whose placed
design comes nearest 48,000 instances. The full RTL was synthesized at each
count with the flow's own script (``make synth NUM_BANKS=N
FLOW_BUILD=build/flow/banks_N``), and the count at 4 banks was carried through
detailed placement.

An instance is counted as a placed standard cell, with scan flops, tie cells
and the buffers of timing repair included, and the well taps, end caps and
macros left out. From synthesis to detailed placement that count grew by
1.5% at 4 banks (45,525 to 46,193 standard cells),
and the other counts are estimated with the same growth.

.. list-table::
   :header-rows: 1

   * - Banks
     - Synthesized instances (macros included)
     - Macros
     - Placed standard cells
   * - 3
     - 39,988
     - 11
     - about 40,600 (estimate)
   * - 4
     - 45,537
     - 12
     - 46,193 (placed)
   * - 5
     - 51,677
     - 13
     - about 52,400 (estimate)
   * - 6
     - 55,804
     - 14
     - about 56,600 (estimate)

Four banks come nearest, 1,800 below the estimate, and five banks would be
4,400 above it. Four banks also keep the macros in one row with two mirrored
pairs, where five or six would need two rows. ``NUM_BANKS`` is set to 4 in
``flow/flow.mk``.

Not checked: the counts at 3, 5 and 6 banks were not placed, and the RTL kept
changing by a few tens of cells between the synthesis runs.
