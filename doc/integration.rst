Kabale-MFE integration notes
============================

The multicast reply fan-out engine (``mfe``) takes two-beat replies from the
L2 slice on one valid/ready port, writes each reply once into four 64x256 SRAM
banks, and sends a copy to every graphics processing cluster named in the
reply's 8-bit mask over eight credit-based egress links. A register ring on
its own 200 MHz clock sets the credit limits and reads the event counters.
The slice takes ``mfe`` as one flat hardened block of 214.272 by 135.54 um on
ASAP7, with about 52,050 standard cells and 12 SRAM macros, clocked at
1.067 GHz. Its behaviour at the ports is specified in *Kabale-MFE interface*.
This page tells you how to place, connect, time and power it in the slice.

The clock arrival table on this page is that of the current layout, the
clean run of commit 44026eb with its three ECO rounds and the port timing
ECO of 90e7007, measured by ``make port-clock-arrival``. Its sign-off at
commit b13c604 gives SIGNOFF OPEN (one throughput goal pending), and the
project's own checks pass on it. The other figures on this page (port
slack, drop, power, abstract) are still those of the earlier layout of
0f6f49d and have not been measured again here; the README gives the new
sign-off figures. The
list at the end of this page says how each figure is measured.

Hand-off views
--------------

``make views`` builds the views from the final database into
``build/views``. The LEF and the three Liberty files are also committed under
``views/`` at the root of the repository as the hand-off abstract. The
sign-off run proves the committed files equal to those that ``make views``
builds from the signed-off layout.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``mfe.gds``
     - final layout, with fill, decap and tap cells
   * - ``mfe.v``
     - final netlist
   * - ``mfe_SS.spef``, ``mfe_TT.spef``, ``mfe_FF.spef``
     - parasitics of the routed wires, the same in all three files because
       the kit has one set of extraction rules
   * - ``mfe.lef``
     - abstract: the outline, the signal pins, obstructions over the whole
       outline on M1 to M8, and the VDD and VSS pins on M9
   * - ``mfe_SS.lib``, ``mfe_TT.lib``, ``mfe_FF.lib``
     - timing abstract of each corner (SS 0.63 V 100 C, TT 0.7 V 25 C,
       FF 0.77 V 0 C)
   * - ``mfe_func_integration_SS.sdc``, ``mfe_func_integration_TT.sdc``,
       ``mfe_func_integration_FF.sdc``
     - stand-alone constraints of the functional mode, one file a corner
   * - ``mfe_shift_integration_SS.sdc``, ``mfe_shift_integration_TT.sdc``,
       ``mfe_shift_integration_FF.sdc``
     - stand-alone constraints of the scan shift mode, one file a corner

Each Liberty file is written by a separate OpenROAD run, with only that
corner's cells loaded, from a copy of the functional constraints without
``set_driving_cell``. With several corners loaded each view would get the
slow clock-to-output, and the timing model would count the clock port's
driving cell (about 25 ps on ASAP7) into each arc. Your slice timing
therefore supplies the real drivers of the block's inputs.

The block's constraints count each port budget from the mean clock
arrival at its registers, which the sign-off procedure ``at_mean_arrival``
finds on the built tree at each corner. The integration constraints give
that mean as a number instead, so that they read without the sign-off
procedure. Because the mean falls by about 40% from SS to FF, each
file holds the mean of one corner, measured with that corner's libraries and
parasitics, and is right at that corner only. With both clocks propagated,
each input delay in a file is the budget plus the mean and each output
delay the budget less the mean. A file read at another corner therefore
moves the setup and hold of every port by the difference between the two
means, about 131 ps on ``clk`` between SS and FF.

To time the block alone at a corner, read the file of that corner and mode
with ``mfe.v``, the SPEF of the same corner and the kit's cell and SRAM
Liberty files of that corner, for example ``mfe_func_integration_FF.sdc``
with ``mfe_FF.spef`` and the FF libraries. Time each corner in a session of
its own, because a session that loads several corners applies one set of
port delays to all of them. The files serve only with the netlist, not with
the Liberty abstract, because their exceptions name cells inside the block.
Slice timing through the abstract needs none of them, because each Liberty
file already holds its corner's clock tree.

``make views`` writes each file in an OpenROAD run of its own that loads
only the corner's libraries and reads the corner's SPEF. The run stops if a
library of another corner is loaded or a net with loads has no parasitics.
The header of each file gives its corner and the means it holds, which are
those of the layout that the views are built from. OpenSTA then reads each
file back with the netlist and the same libraries, and any warning or error
while reading it, such as a name that matches nothing, stops the build.

``make check-abstract`` times the port paths once through the Liberty
abstract and once flat on the netlist and parasitics, and fails where the
two differ by more than 1% or 2 ps. On the signed-off layout it passes at
SS, TT and FF (worst 2.41, 2.24 and 2.17 ps, on the clock-to-output arcs
of ``eg_data[1095]``, ``eg_data[283]`` and ``eg_data[2002]``, where the
abstract is the earlier).

Approved cells
--------------

The block holds no standard cell outside the approved list except filler,
decap and tap cells. ``check-cells`` passed on the final netlist of the
signed-off layout, which is the clean run of commit 0f6f49d with its three
ECO rounds and the port timing ECO (``runs/ingress_ready_layout.rst``). The list is built by
``scripts/approved_cells.py``, which you can run alone against the installed
Liberty files::

    python3 scripts/approved_cells.py --macro fakeram7_64x256 --macro fakeram7_64x21 --out build/cells

.. list-table::
   :header-rows: 1

   * - Option
     - Default
     - Meaning
   * - ``--lib-dir DIR``
     - ``$FLOW_HOME/platforms/asap7/lib/NLDM``
     - folder of the Liberty files
   * - ``--lef-dir DIR``
     - ``$FLOW_HOME/platforms/asap7/lef``
     - folder of the cell LEFs, read for the filler, decap and tap masters
   * - ``--macro NAME``
     - none
     - a macro master to approve, repeated for each macro
   * - ``--out DIR``
     - ``build/cells``
     - folder for the lists

``FLOW_HOME`` defaults to ``/opt/orfs/flow``. The script reads the typical
file of each cell family and flavour, and stops with an error if a file of
another corner holds a cell that has no typical view. It bans fractional
drives, AND-OR and OR-AND compound gates with more than six inputs, and SLVT
flops, latches and clock gates. It also leaves out the SRAM flavour, which
the block does not use, and the kit's multi-bit flops, which have placeholder
views and no layout. It writes four files into the output folder:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``approved.txt``
     - approved cells and the named macros
   * - ``dont_use.txt``
     - banned cells, for ``set_dont_use`` and synthesis
   * - ``physical.txt``
     - filler, decap and tap masters of the used flavours
   * - ``cells.tsv``
     - every cell with its flavour, kind, input count, verdict and reason

On the installed kit it approves 332 cells (the two macros counted), bans
505 and lists 30 physical cells, in the lists of the signed-off layout and
in a run of the same script alone. The bans are 207 fractional drives, 39
compound gates, 17 SLVT flops, 6 SLVT latches, 7 SLVT clock gates, 202
SRAM-flavour cells and 27 multi-bit flops.

Outline and pins
----------------

Place the block in R0. The pins are on the north, south and west edges and
none is on the east edge. Horizontal pins are on M4 and vertical pins on M5
and M7, so a rotation by 90 degrees puts each pin on a layer of the wrong
direction, and a mirror reverses either the link order or the edges. Every
pin sits on the die edge, at least two tracks from its neighbour, and no pin
lies within 4.32 um of a corner. A pin shape is 0.024 um wide and 0.084 um
deep on M4 and M5, and 0.032 um by 0.069 um on M7.

.. list-table:: Pins of the signed-off layout, by group
   :header-rows: 1

   * - Ports
     - Edge
     - Pins by layer
     - Span along the edge (um)
   * - ``eg_*`` of link ``d``
     - north
     - 271 a link on M5 and M7 (see below)
     - inside the ``d``-th eighth from the west
   * - ``in_data``, ``in_mask``, ``in_tag``, ``in_valid``, ``in_last``,
       ``in_ready``
     - south
     - 200 on M5, 79 on M7
     - x = 100.320 to 119.448
   * - ``ring_in_*``, ``ring_out_*``
     - west
     - 98 on M4
     - y = 62.112 to 72.888
   * - ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``, ``scan_en``,
       ``test_mode``
     - west
     - 6 on M4
     - y = 63.360 to 73.560
   * - ``scan_out[15:0]``
     - west
     - 16 on M4
     - y = 62.688 to 73.368
   * - ``scan_in[15:0]``
     - west
     - 16 on M4
     - y = 129.696 to 131.160

Note that the ingress pins do not spread along the south edge. They are
packed into 19.1 um near its middle, in front of the capture flops, so your
channel south of the block must bring 279 wires to that span.

Egress link ``d`` takes the ``d``-th eighth of the north edge, counted from
the west end, so link 0 is at the west end and link 7 at the east end. An
eighth is 26.784 um wide. The pins of links 0 to 3 stand at the east end of
their eighth and those of links 4 to 7 at its west end.

.. list-table:: North edge of the signed-off layout
   :header-rows: 1

   * - Link
     - Eighth (um)
     - Pins (um)
     - M5
     - M7
   * - 0
     - 0 to 26.784
     - 7.584 to 26.784
     - 200
     - 71
   * - 1
     - 26.784 to 53.568
     - 34.368 to 53.536
     - 200
     - 71
   * - 2
     - 53.568 to 80.352
     - 61.152 to 80.288
     - 200
     - 71
   * - 3
     - 80.352 to 107.136
     - 87.936 to 107.064
     - 200
     - 71
   * - 4
     - 107.136 to 133.920
     - 107.136 to 131.616
     - 79
     - 192
   * - 5
     - 133.920 to 160.704
     - 133.920 to 158.496
     - 79
     - 192
   * - 6
     - 160.704 to 187.488
     - 160.704 to 185.248
     - 79
     - 192
   * - 7
     - 187.488 to 214.272
     - 187.488 to 209.824
     - 96
     - 175

The single pins of the west edge stand at these heights (centre of the pin):

.. list-table::
   :header-rows: 1

   * - Port
     - y (um)
   * - ``clk``
     - 73.548
   * - ``ring_clk``
     - 73.452
   * - ``scan_en``
     - 72.972
   * - ``rst_n``
     - 70.284
   * - ``ring_rst_n``
     - 65.388
   * - ``test_mode``
     - 63.372

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional mode
     - Scan shift
   * - ``clk``
     - 937 ps (1.067 GHz)
     - 10 ns
   * - ``ring_clk``
     - 5 ns (200 MHz), asynchronous to ``clk``
     - 10 ns

The clock trees start at the ``clk`` and ``ring_clk`` pins. The table gives
the arrival at the port registers, that is, the registers that the ports
reach without another register between. Each arrival is counted from the
clock pin, with 5% OCV, midway between the early and the late arrival, as
``at_mean_arrival`` counts it. The mean is taken over all registers of the
clock, the macros and clock gates left out.

.. list-table:: Clock arrival in ps, signed-off layout, functional mode
   :header-rows: 1

   * - Registers
     - SS
     - TT
     - FF
   * - ``clk``, mean of all registers, as the functional integration
       constraints of each corner carry it
     - 307.7
     - 227.5
     - 182.7
   * - ingress capture flops (278)
     - 299.4 to 323.1
     - 220.7 to 242.6
     - 176.6 to 197.9
   * - ``in_ready`` flop
     - 299.7
     - 221.9
     - 178.6
   * - ingress reset synchronizer, last stage
     - 315.3
     - 233.8
     - 188.3
   * - credit counters and flags (88)
     - 286.8 to 318.2
     - 210.8 to 236.7
     - 168.2 to 191.1
   * - egress flops, all links (2,160)
     - 293.5 to 321.7
     - 216.2 to 240.0
     - 172.9 to 194.1
   * - egress reset synchronizers, last stage (8)
     - 312.2 to 321.6
     - 230.4 to 239.8
     - 184.6 to 194.0
   * - largest offset of a ``clk`` port register from the mean
     - 30.3
     - 30.3
     - 30.6
   * - ``ring_clk``, mean of all registers, as the functional integration
       constraints of each corner carry it
     - 211.6
     - 161.4
     - 133.5
   * - ring port flops (98)
     - 205.8 to 211.5
     - 157.1 to 161.8
     - 130.0 to 134.2
   * - largest offset of a ``ring_clk`` port register from the mean
     - 8.1
     - 5.9
     - 4.6

The largest offsets are the sign-off figures, which count the scan chain
ends too. Their limits are 5% of the period, 46.85 ps on ``clk`` and 250 ps
on ``ring_clk``. On ``clk`` the largest is at
``g_link[2].u_queue.stored_q[3]`` at every corner (338.0 ps at SS).

The clock tree stage pulls late ingress registers towards the mean. A leaf
group of them clocked more than 10 ps after the mean gets a clock buffer of
its own, and a single register still more than 15 ps after it moves to a
nearby leaf. The port timing ECO (``flow/eco_port_timing.tcl``) moves the
clock pin of a port register still more than 38 ps from the mean on the
routed tree to a nearby leaf. On this layout none was, so it moved none.
The ingress capture flops lie between 8.3 ps before and 15.4 ps after the
mean at SS.

The port budgets below count from the clock edge as it arrives at the
block's mean. For the budgets to hold as given, build the slice tree so that
the slice registers on these interfaces see the clock at that mean, for
example by giving the block's ``clk`` pin a sink insertion delay equal to
the mean in the table (307.7 ps at SS, 227.5 ps at TT and 182.7 ps at FF),
and likewise ``ring_clk``. Any offset between a slice register and the mean
moves that interface's budget by the same amount. The Liberty arcs already
include the block's tree, so slice timing through the abstract sees this
without further constraints.

Port budgets
------------

Each input delay is the part of the period spent outside the block, from
the edge at the mean arrival to the pin, and each output delay the part
spent from the pin to the slice register. The block keeps the rest, less the
28 ps setup uncertainty. All ``-min`` delays are 0, so the slice must hold an
input until the edge at the block's mean arrival.

.. list-table:: Functional mode
   :header-rows: 1

   * - Ports
     - Clock
     - Outside the block
     - Inside the block at SS
   * - ``in_valid``, ``in_data``, ``in_mask``, ``in_tag``, ``in_last``
     - ``clk``
     - input 610 ps
     - 299 ps, straight into the capture flops
   * - ``in_ready``
     - ``clk``
     - output 610 ps
     - 299 ps, from a flop through the reset gate and a buffer at the pin
   * - ``eg_valid``, ``eg_data``, ``eg_tag``, ``eg_last``
     - ``clk``
     - output 420 ps
     - 489 ps, from the egress flops (``eg_valid`` through its link's reset
       gate and a buffer at the pin)
   * - ``eg_credit``
     - ``clk``
     - input 375 ps
     - 534 ps, into the credit counters
   * - ``ring_in_valid``, ``ring_in_data``
     - ``ring_clk``
     - input 2,500 ps
     - 2,472 ps
   * - ``ring_out_valid``, ``ring_out_data``
     - ``ring_clk``
     - output 2,500 ps
     - 2,472 ps, through a buffer at the pin
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``clk``
     - 468 ps each way
     - 441 ps
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``ring_clk``
     - 2,500 ps each way
     - 2,472 ps

The ingress budget is the slice's, because the slice drives the beat
straight from its ECC correction and feeds ``in_ready`` into its read-pipe
stall without a register.

``in_ready`` and ``eg_valid`` are also gated by the core reset from the
synchronizer of their port, which falls at once with ``rst_n``. That
asynchronous path to each pin is bounded to 909 ps (one period less the
setup uncertainty) with the output delay inside it, so it also leaves 299 ps
to ``in_ready`` and 489 ps to ``eg_valid``. ``rst_n`` is bounded to 937 ps
and ``ring_rst_n`` to 5,000 ps from the pin to the reset synchronizers,
without a hold check.

Each input, the clocks included, is timed as driven by a
``BUFx4_ASAP7_75t_L``, and each output is loaded with 4 fF, which is one
slice repeater's input (0.5 fF) and about 20 um of M4 or M5 wire. Drive each
input with a BUFx4 or stronger close to the pin, and place a repeater within
about 20 um of each output pin.

Every port met its budget and hold. The outputs had at least +29.5 ps at
SS (``eg_valid[0]``, from its link's reset synchronizer), +115.4 ps at TT and
+153.6 ps at FF (``in_ready``). The least hold slack of the whole block was
on an input path, ``in_data[148]`` into its capture flop, at +3.5 ps at SS,
+6.3 ps at TT and +3.4 ps at FF, in both modes.

In scan shift both clocks run at 10 ns, and ``scan_en`` and ``test_mode``
are held at 1. The tester drives and samples the ports a quarter period
from the edge, so each port, ``rst_n`` and ``ring_rst_n`` included, has an
input or output delay of 2.5 ns, and a path from an input straight to an
output (a reset through the test-mode bypass to ``in_ready`` or
``eg_valid``) gets half the period.

Resets
------

Each domain has its own active-low reset. Both are asserted asynchronously
and released through a two-stage synchronizer on the domain's clock, so the
logic leaves reset at the second rising edge after the pin rises. The
ingress port and each egress link take ``rst_n`` through a two-stage
synchronizer of their own (``u_ingress.u_reset_sync`` and
``g_egress[d].u_egress.u_reset_sync``) beside the core's
(``u_core_reset``). A metastable release can put one of them one edge apart
from the rest of the core, which no port shows, because ``in_ready`` stays 0
until the limit load ends. The other registers with a reset take it
synchronously, and data registers have none. The clock must
therefore run while the reset is low, for at least one rising edge. The
testbench holds ``rst_n`` low for 2 to 100 ``clk`` edges and
``ring_rst_n`` for 2 to 4 ``ring_clk`` edges. The ports behave as follows.

.. list-table:: Core reset, ``rst_n`` on ``clk``
   :header-rows: 1

   * - Port
     - While ``rst_n`` is low
     - After release
   * - ``in_ready``
     - 0, falling with ``rst_n`` before the next edge
     - 0 until the credit limits are loaded from the ring, about 40 ns
       (eight ``ring_clk`` cycles) after ``rst_n`` rises. A beat offered at
       the first edge with ``in_ready`` at 1 is accepted.
   * - ``in_*`` inputs
     - not taken
     - the next beat taken is a first beat
   * - ``eg_valid``
     - 0, falling with ``rst_n``
     - 0 until a reply is sent
   * - ``eg_credit``
     - ignored
     - ignored until the counters take the limits, when the ring's
       acknowledge first arrives, 16 or 17 ``clk`` cycles before ``in_ready``
       rises. From then on counted from the loaded limit, so a return before
       ``in_ready`` rises meets the full count and is dropped and counted in
       ``CREDIT_OVERFLOW``.
   * - ring ports
     - not disturbed
     - not disturbed

A core reset loses all replies in the engine and clears the event counters.
The egress receivers must be reset with ``rst_n`` and flush their buffers,
because the credit counters restart from the limits. A credit that a
receiver returns before ``rst_n`` falls must reach the block before the
counters take the limits, because a later one can be counted once beats flow
and let the link overrun its receiver. A source that presents the second
beat of a reply after the reset sees it taken as a first beat with
``in_last`` at 1, dropped and counted.

.. list-table:: Ring reset, ``ring_rst_n`` on ``ring_clk``
   :header-rows: 1

   * - Port
     - While ``ring_rst_n`` is low
     - After release
   * - ``ring_out_valid``
     - 0 from the first ``ring_clk`` edge after ``ring_rst_n`` falls, so the
       frame on the port until then is still taken by the next node
     - frames again from the fourth ``ring_clk`` rising edge after
       ``ring_rst_n`` rises, the first being the frame sampled at the third
   * - ``ring_in_*``
     - frames dropped
     - the frame sampled at that third edge is acted on
   * - core ports
     - not disturbed
     - not disturbed

A ring reset returns the ring registers to their reset values (each credit
limit to 16) and abandons a pending snapshot. The core keeps the limits it
has loaded. At power-up assert both resets, because only ``ring_rst_n`` sets
the credit limits. The order of release is free, because a limit load that
meets a ring reset is repeated, and ``in_ready`` rises only after one
complete load. The event counters read as undefined until the first
snapshot after power-up.

With ``test_mode`` at 1 both synchronizers are bypassed, so ``rst_n`` and
``ring_rst_n`` drive the registers' resets straight from the pins, and
``in_ready`` and ``eg_valid`` follow ``rst_n`` without a register. The tester
holds both resets at 1 through each shift. In functional mode ``scan_en``
and ``test_mode`` must be tied to 0.

Register ring and scan
----------------------

The engines of all 80 slices sit on one daisy-chained ring. Connect
``ring_out_*`` of each engine to ``ring_in_*`` of the next, on ``ring_clk``.
Each node registers the incoming frame and presents it one ``ring_clk`` edge
later. The frame format, the opcodes and the registers are in
*Kabale-MFE interface*, section *Register ring*.

The block has full scan with 16 chains. Chain ``c`` runs from ``scan_in[c]``
to ``scan_out[c]``. The chains and their order are those of the signed-off
layout (``build/flow/scan_chains.txt``, one line a chain with its clock,
length and flops).

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops each
     - Seen at ``scan_out`` after a whole chain
   * - 0, 1, 3 to 5, 7, 8, 10, 11, 13, 14
     - ``clk``
     - 543
     - inverted
   * - 2, 6, 9, 12
     - ``clk``
     - 542
     - true
   * - 15
     - ``ring_clk``
     - 230
     - true

The chains hold 8,371 flops. The synchronizer stages are kept out of them.
The scan flops (8,361 SDFHx1 and ten SDFHx2 in the final database) have
only an inverted output, and no inverter lies between the flops, only hold
buffers, so every stage inverts. Each chain's last flop drives its
``scan_out`` pin through the output buffer at the pin alone, and that
buffer does not invert. A bit shifted in reaches flop ``p`` (counted from 1
at ``scan_in``) inverted ``p - 1`` times, and the value held in flop ``p``
of a chain of ``L`` flops leaves at ``scan_out`` inverted ``L - p + 1``
times. Your pattern generator must apply that parity to each flop. No chain
crosses between the two clocks. In shift ``scan_en`` also opens the clock
gates through their test enables. The scan shift simulation of the final
netlist passes with these inversions (16 chains, 8,371 flops, 10,045 bits
compared, no mismatch).

Power
-----

The block's supply pins are its M9 straps. Each is 2 um wide and runs
vertically from y = 2.151 to 133.389 um, with three straps of a rail under
each bump column, 6 um apart.

.. list-table:: Supply pins of the signed-off layout
   :header-rows: 1

   * - Net
     - Straps
     - Strap centres, x (um)
   * - VSS
     - 16
     - 6.16, 12.16, 18.16 plus 40 k for k = 0 to 4, and 206.16
   * - VDD
     - 15
     - 26.16, 32.16, 38.16 plus 40 k for k = 0 to 4

The drop figure assumes bumps on a 40 um grid for each rail, five columns
and three rows of each: VSS bumps at x = 12.16 + 40 k and VDD bumps at
x = 32.16 + 40 k, both at y = 22.16 + 40 j (j = 0 to 2). A bump lands on a
pad about 16 um wide that covers the three straps of its column. The drop
analysis feeds each bump at nine points, three on each of those straps, at
the bump's height and 6 um above and below it, 135 points a rail, with ideal
supplies there. The VSS strap at x = 206.16 um has no bump in that grid. The
block's drop holds only with a feed as wide as that pad. With one feed point
a bump, the same grid dropped 4.59% on VDD in the analysis recorded in
*Static IR drop on the bump grid* (run on the first routed layout, commit
aa07f83).

The static drop limit is 3% of the 0.7 V supply on each rail, for the whole
path from the supply to the cells. The block's drop and the slice grid's drop
add, so the slice keeps only what the block leaves:

.. list-table:: Static drop, signed-off layout
   :header-rows: 1

   * - Rail
     - Block, from the feed points
     - Left to the slice grid
   * - VDD
     - 1.909% (13.4 mV, at the queue macro of link 2)
     - 1.091% (7.6 mV)
   * - VSS
     - 1.474% (10.3 mV, at the queue macro of link 6)
     - 1.526% (10.7 mV)

The workload (``test=workload``, one beat per cycle with credits flowing)
drew 85.04 mW at TT, about 121 mA on each rail. Of that, 55.04 mW was the
macros' (18.8 mW of it the stated power added to their Liberty power),
13.05 mW combinational logic, 9.67 mW flops and 7.28 mW the clock tree.
Leakage was 1.63 mW of the total. The activity comes from a simulation
without cell delays, so glitch power is left out.

Routing over the block
----------------------

Inside the block, signals are routed on M2 to M7 and clock nets on M4 to M7.
The supply grid uses M1 and M2 followpins, M5 and M6 straps, sparse M7
straps with two M7 pairs over each queue macro, 2 um horizontal M8 straps of
each rail every 10 um, and the 2 um vertical M9 straps that are the supply
pins. The flow's settings are in *Floorplan and clocking*, sections *Power
grid* and *Routing and the final database*.

The LEF obstructs M1 to M8 over the whole outline. Route no slice signal
over the block on those layers. On M9, connect only the slice supply to the
block's straps of the same net, and keep other M9 wires off the outline.
Reach each signal pin from outside the outline on the pin's layer. A
margin of 2.16 um between the die edge and the core holds only the pins,
since the block's straps end at the core.

Estimates
---------

The SRAM macros have typical-only Liberty views, and their power counts the
specification's stated figure (3.5 mW for each 64x256 and 0.6 mW for each
64x21 macro) on top of their Liberty power. These figures rest on them and
are estimates:

- the workload power of 85.04 mW, and the macros' 55.04 mW in it
- the static drop of both rails, and with it the share left to the slice
  grid
- the block's internal timing through the macros (read data and the
  macros' 50 ps hold), timed from the typical view derated by 10% at SS
  and FF

No port path passes through a macro, so the Liberty abstract's port arcs do
not rest on the SRAM views.

Figures to refresh
------------------

Every measured figure on this page is of the signed-off layout, which is
the clean run of commit 0f6f49d with its three ECO rounds and the port
timing ECO, signed off by ``make signoff`` at commit cf90818
(``runs/ingress_ready_layout.rst``). The drop with one feed point a
bump is of commit aa07f83. After the next clean run, measure each figure
again in the same way.

.. list-table::
   :header-rows: 1

   * - Figure
     - How it is measured
     - On this page
   * - pin edges, layers and spans, supply straps
     - the block's BTerms and the boxes of their BPins, grouped by port. The
       signal pins are fixed from the floorplan on and the supply pins from
       the power grid on, so an earlier database gives the same.
     - signed-off layout, from ``final.odb``, and the same as in the clean
       run of commit 43385c2
   * - standard cells and macros
     - sign-off check ``placement``, figure ``placed_cells``, and
       ``check-size`` on ``final.odb``
     - signed-off layout
   * - approved, banned and physical cells
     - the lines of ``build/cells/approved.txt``, ``dont_use.txt`` and
       ``physical.txt``, and ``check-cells`` on the final netlist
     - signed-off layout
   * - clock arrival at the port registers, and the means
     - ``make port-clock-arrival`` (``scripts/port_clock_arrival.tcl``), one
       OpenROAD run a corner, with that corner's libraries as
       ``flow/load.tcl`` maps them for the views, the final netlist
       (``build/views/mfe.v``), the corner's SPEF (``build/views/mfe_SS.spef`` and so on) and the
       functional constraints read with ``::clock_tree_built`` set and every
       clock propagated. It takes the registers reached from each port
       group, the early and late arrival at their clock pins, and
       ``mean_clock_arrival``.
     - signed-off layout
   * - largest offset from the mean
     - sign-off check ``clocks``, items ``port_skew/func``
     - signed-off layout
   * - output slack and input hold at the ports
     - sign-off check ``slack``, setup and hold reports at SS, TT and FF
     - signed-off layout
   * - static drop per rail
     - sign-off check ``ir``
     - signed-off layout
   * - workload power and its parts
     - sign-off check ``power``, run ``test=workload`` at TT
     - signed-off layout
   * - abstract against flat timing
     - ``make check-abstract`` on the views
     - signed-off layout
   * - scan chains, lengths and inversions
     - ``build/flow/scan_chains.txt``, the chains traced through the SI pins
       of ``final.odb``, and the scan shift simulation (``make scan-sim``)
       on the final netlist
     - signed-off layout
