Egress fences and scan order
============================

The first routed layout failed port skew and hold on the trees behind the
egress links' clock gates, and its tree stage inserted 5,597 hold buffers,
which put the block 12.9% over the planned 48,000 instances. The runs below
took the new RTL (packed ``u_alloc.ahead_q``) and the new power grid from
synthesis through global route, each in a build folder of its own, with the
stage scripts of the flow. Every figure is from the stage logs of those runs
and from a timing session on their databases.

Scan order and hold buffers
---------------------------

On the tree built over the stitching stage's chains, the clock arrivals of
each shift path's two flops were read at FF. Of 8,056 shift paths on
``clk``, 5,113 crossed from one leaf net of the tree to another, and 912 had
their capture clock over 10 ps later than their launch clock. No path within
one leaf did. The SI hold time of SDFH at FF is up to 12 ps, and the QN to
SI paths have nearly no wire, so a shift path meets hold only with its two
clocks within a few ps of each other.

The tree stage now orders each chain by clock leaf, after the tree is
built: a chain visits the flops of one leaf net after another, with the leaf
groups and the flops within them in the same loop from the west edge and
back that the stitching stage uses. The chains keep their flops and pins.
The hold repair of the tree stage also lost its 8 ps margin, since the
global route stage now repairs hold again on routed estimates::

    cts: chain 0, 539 flops on 73 leaf nets
    ...
    [INFO RSZ-0046] Found 1133 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1560 hold buffers.

Egress fences
-------------

The same run read the clock arrival of the 2,528 port registers at SS on the
placed estimates: 324 to 464 ps, 129 of them more than 40 ps from the mean.
The latest were all behind one egress link's clock gate::

    slow: 2528 regs mean 383.5 min 324.3 max 463.8
      late 463.6 {g_egress[2].u_egress.data_q[99]$_DFF_P_} {clknet_leaf_42_g_egress[2].u_egress.beat_clk}

The 268 flops of egress link 1 stood from x = 19 to 175 um and y = 6 to
76 um, though its pins are on the north edge between x = 27 and 54 um. The
global placer had pulled each link's flops toward the crossbar and the banks
that feed them, so the tree behind each clock gate spanned the die, with
leaf inputs from 325 to 384 ps.

Global placement now moves each link's cells (547, flops, output inverters
and clock gate) into an exclusive region along its eighth of the north edge,
22 to 24 rows deep at 70% density, and places the rest of the die again
around them. The regions are made after the second placement, because the
global placer diverged with them in place::

    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Instances after placement
     - Hold endpoints at the tree stage
     - Hold buffers
     - Instances after the tree
     - Port registers at SS (ps)
   * - first layout (stitch order, 8 ps margin)
     - 49,141
     - 3,250
     - 5,597
     - 56,820
     - -
   * - new RTL, stitch order, 8 ps margin
     - 49,591
     - 3,337
     - 5,253
     - -
     - -
   * - leaf order, no margin
     - 49,591
     - 1,133
     - 1,560
     - 53,367
     - 324 to 464, 129 over 40 from the mean
   * - leaf order, fences, one placement
     - 50,879
     - 421
     - 505
     - 53,052
     - 314 to 369, none over 40
   * - leaf order, fences, second placement
     - 49,650
     - 329
     - 513
     - 51,864
     - -

Instance counts here include the well taps and end caps (2,949 on the first
layout, 2,937 now). With one
placement the crossbar stayed where the links had been, and repair inserted
2,023 buffers on the longer nets into the fences; placing it again around
the fences brought that down to 792. The last run's tree stage ended at
setup +4.6 ps and hold +3.1 ps at SS, and hold -1.7 ps at FF (10.4 ps in
all), which the global route stage repairs.

Global route of the last run had no overflow after seven extra rounds, and
its wire length fell from 865,141 um (run without fences, same grid
except M7 over the queues) to 778,342 um. Its repair on routed estimates::

    global route, before repair: slow, setup WNS -32.5 ps TNS -4770.4 ps, hold WNS -20.3 ps TNS -711.2 ps
    global route, before repair: fast, setup WNS 116.1 ps TNS 0.0 ps, hold WNS -24.4 ps TNS -1545.0 ps
    [INFO RSZ-0038] Inserted 640 buffers in 357 nets.
         final |       0 |      39 |       23 |      0 |    11 |    +0.0% |    5.142 |        0.0 |        0.0 |      0 | u_mask_table.mask_q\[381\]$_SDFF_PN0_/D

Not checked here: the port skew on routed or extracted wires, which only the
sign-off run reads, and the fenced placement's detailed routing.
