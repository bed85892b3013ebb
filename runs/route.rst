Detailed route and the first GDS
================================

``make route`` routed the global route's database of ``runs/global_route.rst``
with the router's default schedule, bounded at 40 rounds. It converged in
eight rounds and took 4,016 s on 8 threads, two thirds of it in the first
three rounds::

    [INFO DRT-0199]   Number of violations = 20653.     (round 0)
    [INFO DRT-0199]   Number of violations = 3408.      (round 1)
    [INFO DRT-0199]   Number of violations = 2799.      (round 2)
    [INFO DRT-0199]   Number of violations = 62.        (round 3)
    [INFO DRT-0199]   Number of violations = 20.
    [INFO DRT-0199]   Number of violations = 13.
    [INFO DRT-0199]   Number of violations = 13.
    [INFO DRT-0199]   Number of violations = 0.         (round 7)
    detail route: 0 markers

Rounds 1 and 2 barely moved, which is what the low global-route derate costs:
the two crowded channels leave the router little room until it rips up whole
regions in round 3.

.. list-table::
   :header-rows: 1

   * - Layer
     - Wire (um)
   * - M2
     - 119,430
   * - M3
     - 157,896
   * - M4
     - 157,737
   * - M5
     - 148,348
   * - M6
     - 108,250
   * - M7
     - 85,991
   * - M8, M9
     - 0
   * - total
     - 777,655, with 616,700 vias

The final stage (``make final ECO=0``, 49 s, then 23 s to stream the GDS)
placed 82,054 decap and filler cells and left 139,202 instances in all: 54,199
placed standard cells, 84,991 taps, end caps, fill and decap, and the 12
macros, at 52% utilization (14,324 um2 of cells and macros). The picture
``runs/mfe_routed.png`` (M3 to M7 and the cell outlines) is written from that
GDS by ``make picture`` with ``flow/picture.py``.

The first full sign-off run was started on this GDS, without the ECO round,
as soon as it existed. Its results are in ``runs/signoff.rst``.

Own checks on the final database
--------------------------------

``check_cells`` passed on ``final.v`` with 292 SLVT cells of 54,211 (0.5%,
limit 28%). ``check_floorplan`` stopped on the first routed database it met,
because its check that M8 and M9 hold no signal wire asked ``dbWire`` for a
shape list, which the Tcl interface does not have. It now reads the signal
wiring from a DEF of the database. ``check_size`` (the size hook in
``own-checks``) failed::

    check_size: placed standard cells 54199, unplaced 0, taps, end caps, fill and decap 84991, macros 12
    check_size: planned 48000, window 43200 to 52800, deviation +12.9%
    check_size: FAIL

The growth from placement (46,192) is the 5,597 hold buffers of the tree
stage, most of them on the shift paths, and the 328 buffers of ``scan_en``
(``runs/clock_tree.rst``). The lasting fix is a tree that balances the gated
branches against the free ones, so that the shift paths need no buffers, or a
chain order that keeps each chain within one gated branch.
