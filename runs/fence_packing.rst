Crossbar cells under the egress fences
======================================

The clean-checkout run of 2c4e6b1 (``runs/route_fences.rst``) stalled in
detailed routing, with most markers in a strip just under the egress
regions. This record finds why the second global placement packed that
strip, fixes it, and judges two placements by detailed routing.

Where the markers stood
-----------------------

The two-round router session of ``runs/route_fences.rst`` wrote 11,149
markers with a location in its report. Counted in rows of 1 um from
y = 110 um north, the markers peak 1 to 3 um under the regions' lower edge
(127.2 um)::

    y (um)   110  114  118  122  123  124  125  126  127  128  130  132
    markers  313  315  271  548  534  874 1197 1511  429  528  672  189

In the rows from y = 118 to 131 um, 8,043 of the markers' nets are the
synthesized crossbar's own nets, 2,367 repair buffers' nets, 1,755 nets of
the fenced link cells and 1,631 egress ports; M4, M2 and M3 hold 2,378,
2,001 and 1,704 of them, and most are end-of-line keep-outs (3,614) and
shorts (2,113).

Cause
-----

In the flow of 2c4e6b1 the link cells are held (FIRM) at 70% density in
their regions during the second global placement, and the regions are
made only afterwards. The placer counts a held cell only at its own area,
so it filled the room between them up to its target density: in that run's
global placement database, 887 cells other than the link cells stood inside
the regions. Detailed placement then moved them out of the exclusive
regions to the nearest free sites, which are right under the regions.

Three ways to keep the crossbar out of the regions were tried from the
clean run's scan database, each in a folder of its own:

.. list-table::
   :header-rows: 1

   * - Second global placement
     - Result
   * - a hard placement blockage over each region, link cells held inside
     - the blockage and the held cells count twice; the placer took 1,590
       iterations instead of 444, its wire length ended at 1,333,245 um
       instead of 425,136 um, and detailed placement's repair left
       WNS -61.7 ps with 2,051 endpoints failing; not taken
   * - the regions made before it, link cells free inside them (at 50%
       density)
     - GPL-0305, the placer diverged in the regions (overflow 4.1)
   * - link cells held packed without overlap in their region's top rows
       (16 or 17 of 22 or 24), a hard blockage over the rows below, the
       cells spread over the region afterwards
     - 120 other cells inside the regions after the placement (887
       before), wire length 433,266 um, WNS -4.4 ps after detailed
       placement; taken (commit 9c26e53)

Cell area in rows of 1 um between x = 40 and 180 um, after detailed
placement (``7_place.odb``)::

    y (um)          120  121  122  123  124  125  126  127  128  129  130
    2c4e6b1          56   44   59   65   51   69   58   72   56   79   83
    9c26e53          56   42   57   54   42   57   65   72   56   79   83
    6c6fdf4          50   37   51   53   40   62   51   58   47   69   72

Rows are 0.27 um, so a 1 um row holds three or four of them and the
figures alternate. 9c26e53 lowers the strip under the regions by about 6
points; the regions themselves are unchanged at 70%. 6c6fdf4 also makes
the regions 55% full (28 rows, or 31 for links 0 and 7; lower edge at
125.82 um) and places the rest at a target density of 0.55 instead of 0.60
in the second placement: 107 other cells inside the regions, wire length
444,980 um, WNS -3.7 ps after detailed placement.

Detailed route
--------------

Both commits were taken through ``make signoff`` from clean clones side by
side, each at 8 threads, on a machine of 15 cores. Violations at the end
of each of the router's rounds, from its log:

.. list-table::
   :header-rows: 1

   * - Round
     - 2c4e6b1 (``runs/route_fences.rst``)
     - 9c26e53
     - 6c6fdf4
     - first layout, aa07f83
   * - 0
     - 27,889
     - 26,196
     - 21,172
     - 14,893
   * - 1
     - 13,125
     - 11,766
     - 7,921
     - 2,949
   * - 2
     - 12,839
     - stopped
     - 7,915
     - 2,485

9c26e53 was stopped in its third round, to leave the machine to 6c6fdf4,
which had a third fewer violations after each of the first two rounds.
Global route before it had no overflow in either, with
779,555 um (9c26e53) and 744,012 um (6c6fdf4) of wire, setup +3.4 and
+5.4 ps at SS, hold +0.2 and -16.6 ps at FF on routed estimates.
