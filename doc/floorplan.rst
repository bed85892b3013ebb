Floorplan and clocking
======================

The block is a 214.27 by 135.54 um rectangle. The four bank macros stand in
one row across the middle, in two mirrored pairs, with the eight queue macros
in two columns between the pairs. The egress flops and the crossbar fill the
band above the row, and the ingress capture flops, the line allocator, the
ring node and the event counters fill the band below it. The outline is
frozen with the RTL. The channels and bands below are derived by
``flow/floorplan.tcl`` from the synthesized netlist, so they follow the RTL
within that outline. The figures quoted here come from the run recorded in
``runs/place_4_banks.rst``.

Die size
--------

The core was sized once, at RTL freeze, so that the synthesized standard
cells and the macros together fill 46% of it, as a rectangle 1.6 times as
wide as it is tall. The rows (0.27 um) and sites (0.054 um) then round it.
The flow takes that core (``CORE_WIDTH`` and ``CORE_HEIGHT`` in
``flow/flow.mk``) rather than sizing it from each synthesis, so that a later
netlist change cannot move the outline. The die, 29,042 um2, is within the
specification's limit of 29,100 um2. A margin of 2.16 um on each
side keeps the power straps, which end at the core, clear of the pins on the
die edge.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - standard cells, synthesized
     - 5,935 um2
   * - macros, 4 x 64x256 and 8 x 64x21
     - 6,718 um2
   * - core at 46%
     - 209.95 x 131.22 um
   * - die
     - 214.27 x 135.54 um

Scan, taps, tie cells and timing repair then take the utilization of the core
to 49% after detailed placement. Later RTL changes grew the synthesized
cells to 6,121 um2 (commit 44026eb), which fill 46.6% of the same core.
``check-floorplan`` holds the outline to that of the freeze and the
utilization at the floorplan to 45.5% to 47%. At 46.6% global route had no
overflow.

Macro row
---------

The macros' pins are all on their left edge on M4, so they are never rotated.
Each pair is a bank mirrored about its vertical axis (MY, pins on the east
edge) on the west and a bank in R0 (pins on the west edge) on the east. The
two pin edges face a shared channel that holds the write-stage flops, the
read-data flops and the macros' hold buffers, so the write data, the address
and the read data cross no more than half a channel.

A channel's width is the area of the cells it holds, filled to the global
placement's target density of 0.60 over the bank height, plus a keep-out
strip on each side:

.. list-table::
   :header-rows: 1

   * - Contents of one channel
     - Area
   * - flops and control of two ``mfe_bank`` units, grown by 1.25 to SDFH
     - 446 um2
   * - one BUFx2 hold buffer for each of the 2 x 264 macro inputs
     - 38 um2
   * - width: 485 / (0.60 x 46.8 um) + 2 x 1 um
     - 19.28 um

The banks stand flush with the west and east edges of the core. The centre,
38.40 um wide, gets the rest of the width, because it holds the allocation
loop: the allocator, the mask table, the queue heads and the credit counters.
The queue macros stand there in two columns of four, link 0 to 3 (MY) on the
west and 4 to 7 (R0) on the east, with their pin edges facing the 27.32 um
between them. About 30% of the centre's logic fits between the columns, and
the placer spreads the rest above and below. The queues are stacked at
11.232 um, a whole number of M4 tracks, because ``place_macro`` puts the pins
on track.

.. list-table::
   :header-rows: 1

   * - Macro
     - Orientation
     - Origin (um)
   * - bank 0
     - MY
     - (2.160, 28.890)
   * - bank 1
     - R0
     - (54.688, 28.890)
   * - queues 0 to 3, top to bottom
     - MY
     - x = 87.938
   * - queues 4 to 7, top to bottom
     - R0
     - x = 120.824
   * - bank 2
     - MY
     - (126.334, 28.890)
   * - bank 3
     - R0
     - (178.862, 28.890)

Keep-outs
---------

The only hard keep-out is a strip 1 um deep in front of each macro's pin
edge, for the full height of the macro. It keeps the pins reachable on M4 and
leaves the hold buffers right behind it. No halo is used on the other edges,
which have no pins, so cells may stand against them.

Bands
-----

The height left by the macro row is shared between the bands in proportion to
the logic that they hold. The north band holds the egress flops and the
crossbar (2,258 um2), and the south band the ingress flops and the line
allocator (238 um2) together with the ring node and the event counters
(812 um2), which sit at its west end beside their pins. The row therefore
stands 26.73 um above the bottom of the core, and the north band is
57.69 um tall.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layers
   * - north
     - ``eg_*``, link ``d`` in the ``d``-th eighth from the west end (271 pins
       each)
     - M5, M7
   * - south
     - ``in_*`` (279 pins), between x = 100.3 and 119.4 um
     - M5, M7
   * - west
     - ``ring_*``, ``clk``, ``rst_n``, ``scan_*``, ``test_mode`` (136 pins)
     - M4

The egress pins are 10 to the um, which M5 and M7 hold at every second
track. ``scripts/check_floorplan.tcl`` checks the sides, the layers and the
order of the links.

The pin constraint allows the whole south edge to the ingress pins, and
``place_pins``, run once in the floorplan stage, packs them into the 19 um
span in the table (measured on the global route database of the clean run of
9276b9f). Every input except the clocks drives one buffer beside its pin, so
that no port meets logic directly. ``in_ready``, the 16 ``scan_out`` ports,
``ring_out_valid``, the 48 ``ring_out_data`` bits and the eight ``eg_valid``
bits are driven by a buffer beside their pins. The ring node lies over
100 um from its pins on the west edge, and a timing abstract leaves out the
resistance of a port's own wire, so those wires are kept inside the block.
The ``eg_data``, ``eg_tag`` and ``eg_last`` outputs are driven by the
inverters after the egress flops, inside each link's region.

Egress fences
-------------

Each egress link's cells (its 268 flops, their output inverters and its
clock gate, 547 cells) stand in an exclusive region along the link's eighth
of the north edge, right under its pins. The region is as deep as the cells
need at 55% density, 28 rows (7.56 um), or 31 rows for links 0 and 7, whose
eighths are cut short by the core margin. Global placement runs once
without the regions, the link cells are moved into them, and the rest of the
die is placed again around them. The regions themselves are made only then,
because the global placer diverges with them in place. During that second
placement each link's cells are held packed without overlap in the top rows
of their region, with a hard blockage over the rows below, and they are
spread over the whole region afterwards: the placer counts held cells only
at their own area, and with the link cells held at the region's density it
filled the room between them with crossbar cells, which detailed placement
then pushed into a strip packed right under the regions. The second
placement also runs at a target density of 0.55 rather than 0.60, to leave
room for the wires that enter the regions from below. The run record
*Crossbar cells under the egress fences* gives the figures.

Without the fences the placer pulled each link's flops toward the banks and
the crossbar, so that one link's flops spread over 150 um, and the tree
behind its clock gate arrived up to 80 ps later than the other port
registers. The run record *Egress fences and scan order* gives the figures.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Straps
     - Purpose
   * - M1, M2
     - 0.018 um, on every row edge
     - followpins
   * - M5
     - 0.12 um pairs at 5.4 um; 0.12 um pairs at 2.16 um over the macros
     - logic, and the macros' M4 supply pins
   * - M6
     - 0.288 um pairs at 5.4 um
     - logic and macros
   * - M7
     - 0.544 um pairs at 21.6 um; two 0.544 um pairs over each queue macro
     - step to M8, and the queue macros' current
   * - M8
     - 2 um, each rail every 10 um
     - wide horizontal straps
   * - M9
     - 2 um, three straps 6 um apart under each bump column of their rail
     - the block's supply pins

The bumps of each rail stand on a 40 um grid, VSS at x = 12.16 + 40 k and
VDD at x = 32.16 + 40 k, both at y = 22.16 + 40 j (five columns and three
rows for each rail at this die size). Each bump lands on a pad about 16 um
wide, and the three M9 straps of its rail lie under that pad, at the column
and 6 um to either side. M8 and M9 straps are 2 um wide, the widest that the
layers allow. At that width the spacing rule asks for 1 um, and the straps
keep 3 um (M8) and 4 um (M9).

A queue macro draws over ten times the power density of the logic around
it. Its current reaches M8 through two M7 pairs over the macro itself, so
that it does not run along M6 to the sparse core M7. The core's M7 straps
stop at the queue macros, and no other M7 is added, since M7 also carries
signals. The macros have a grid of their own on M5, at 2.16 um, because the
core's 5.4 um pitch can miss every pin of one supply on a 5.51 um wide queue
macro.

The M6 to M7 vias use a cut pitch of 0.078 um and the M8 to M9 vias one of
0.114 um, to meet the cut spacing of V6 and the wide-wire rules of M9. M8 and
M9 get the extraction rules' resistance (8.4e-3 and 8.9e-3 ohm a square) in
the flow.

The drop is judged with nine feed points for each bump, three on each of the
straps under its pad, 6 um apart. The macros draw 3.5 mW (64x256) and
0.6 mW (64x21) on top of their Liberty power in that analysis. The figures
before and after this grid are in the run record *Static IR drop on the bump
grid*.

Clocking
--------

The tree is built by ``flow/cts.tcl`` from LVT buffers of whole drives
(BUFx4, BUFx8 and BUFx12, the last at the root), through the clock gates,
with the clock wires timed on M5. Placement is timed with ideal clocks, and
every stage from the tree on is timed at SS and FF together.

The macros need 50 ps of hold at every corner, from a typical-only view.
Their clock pins are taken off the clock before the tree is built, because
the tree builder would otherwise put them on a tree of their own. Once the
register tree stands, each macro gets a BUFx4 of its own beside its clock
pin, fed from the tree net within 60 um whose arrival puts the macro about
60 ps ahead of the flops that drive its inputs. The write-stage flops then
meet hold without repair, and the read data gains the same 60 ps. The buffer's
delay is first guessed and then measured, and the feeding net is picked again
with the measured figure. Each macro's lead is printed in the stage's log.

The constraints are read again after the tree with ``::clock_tree_built``
set, so that the port budgets count from the built tree's mean arrival, and
setup and then hold are repaired at both corners. The hold repair frees
``scan_en``, so that the paths from each scan flop to the next get their
buffers too. Hold buffers are BUFx2 and the other whole drives on the
approved list. The kit's delay cells are fractional and never used.

Routing and the final database
------------------------------

Signals are routed on M2 to M7, and clock nets on M4 to M7. M8 and M9 carry
only the supply. Global routing derates each layer's capacity by 12%, which
is the most that leaves no overflow in the channels between the queue macros
(``runs/global_route.rst``). Detailed routing stops after 40 rounds, with its
markers in ``build/flow/reports/route_drc.rpt``.

An ECO round (``flow/eco.tcl``) extracts the routed wires, and only where
setup, hold or slew still miss at SS or FF does it repair them, take the wires
off every net whose pins changed or moved, and route those nets again. A
second and a third round each do the same to what the round before leaves on
its own extraction after routing, and write their input again where nothing
misses. A port timing ECO (``flow/eco_port_timing.tcl``) then moves the
clock pin of each port register clocked over 38 ps from the mean at SS, and
of each clock pin over 58 ps of slew at SS, to a nearby leaf of the same
gating, buffers each output whose wire to the pin takes over 9.8 ps at FF,
repairs the hold that the moves cost with the rounds' 3 ps margin, and routes
the changed nets. The final stage starts from its database, unless ``ECO=0``
is given to make.
It fills the rows with decap and then filler cells of the neighbours' implant,
connects their supply pins, and writes ``final.odb``, ``final.def``,
``final.v`` and ``final.gds`` under ``build/flow``. The GDS is streamed by
KLayout with the platform's layer map, from a technology file written beside
the DEF, because KLayout finds the LEFs relative to the DEF's folder.

The stages and their targets are:

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Database
   * - ``make cts``
     - ``flow/cts.tcl``
     - ``8_cts.odb``
   * - ``make global-route``
     - ``flow/global_route.tcl``
     - ``9_global_route.odb``
   * - ``make route``
     - ``flow/detail_route.tcl``
     - ``10_route.odb``
   * - ``make eco``
     - ``flow/eco.tcl``, in three rounds, and the port timing ECO
     - ``11_eco.odb``, ``12_eco.odb``, ``13_eco.odb``; then
       ``flow/eco_port_timing.tcl``, ``14_port.odb``
   * - ``make final``
     - ``flow/final.tcl``
     - ``final.odb``, with the DEF, netlist and GDS
   * - ``make views``
     - ``flow/views.tcl``
     - ``build/views``: GDS, LEF abstract, Liberty and SPEF for SS, TT and
       FF, netlist, and the SDC files of each mode and corner

Each stage redoes itself only when the content of its inputs changes, so a
change to one script restarts the flow from that stage. ``make signoff``
builds every result, the views and the project's own checks
(``own-checks``), and then runs the whole sign-off.

Each Liberty view is written in an openroad session of its own, with only
that corner's cells loaded and from a copy of the functional constraints
without ``set_driving_cell``. With both corners loaded, the fast view would
get the slow clock-to-output, and the driving cell would be counted into
every arc.

Timing budgets at the ports
---------------------------

Each port budget counts from the mean clock arrival at the registers
(``at_mean_arrival``), so that it still holds once the tree is built.

.. list-table::
   :header-rows: 1

   * - Ports
     - Delay outside
     - Left inside at SS
   * - ``in_*`` inputs
     - 610 ps
     - 937 - 610 - 28 = 299 ps, straight into the capture flops
   * - ``in_ready``
     - 610 ps
     - 299 ps, from the ``in_ready`` flop through one gate
   * - ``eg_*`` outputs
     - 420 ps
     - 489 ps, straight from the egress flops
   * - ``eg_credit``
     - 375 ps
     - 534 ps, into the credit counters
   * - ``ring_in_*``, ``ring_out_*``
     - 2,500 ps
     - 2,472 ps
   * - ``scan_in``, ``scan_out`` (functional mode)
     - half a period of their chain's clock
     - 441 ps on ``clk``, 2,472 ps on ``ring_clk``

Every port is driven by a BUFx4 and loaded with 4 fF, which stands for one
slice-level repeater and about 20 um of wire. In the shift mode every port
gets 2.5 ns each way, a quarter of the 10 ns period, because the resets reach
``eg_valid`` and ``in_ready`` through the test-mode bypass without a register.

Scan chains
-----------

Every flop except the synchronizer stages is an SDFH. The chains are stitched
after global placement: the flops on ``clk`` are cut into 15 bands of equal
count from south to north, each band is taken east along its lower half and
back west along its upper half, and the chains take the bands in the order of
their ``scan_in`` pins on the west edge. The 230 flops on ``ring_clk`` form
chain 15. SDFH has only QN, so the data inverts at every stage.

Once the clock tree is built, each chain on ``clk`` is ordered again by clock
leaf. It keeps its flops and pins, and visits the flops of one leaf net after
another, the groups and the flops within them in the same loop. A shift path
has almost no wire, and the SI hold time of SDFH at FF is up to 12 ps, so it
meets hold only where its two flops share a leaf or nearly so. The tree stage
writes the final order to ``build/flow/scan_chains.txt``, which the scan
shift simulation reads.

Bank count
----------

The bank count is 4, the one whose placed design comes nearest the estimate
of 48,000 instances. The choice is recorded in ``runs/bank_count.rst``. An
instance here is a placed standard cell, the well taps and end caps and the
12 macros not counted.
