Placement at 4 banks
====================

The full RTL at 4 banks was taken from synthesis through detailed placement
with ``make place``, and its timing read at SS in the functional mode with
ideal clocks, 5% OCV, 10% on the macros and 28 ps of setup uncertainty. The
RTL changed three times while the flow ran, and each change redid every
stage. The figures below are from the last run (synthesis inputs hash
``a6b5f48afd4e``), with the two before it in the table at the end.

Timing
------

Global placement leaves the slews of the synthesized netlist unrepaired, so
its timing is far off. Repair of slew, capacitance and fanout, legalization
and one setup repair then bring the design within 2 ps::

    worst slack max -765.78                                   (global placement)
    [INFO RSZ-0034] Found 2120 slew violations.
    [INFO RSZ-0038] Inserted 639 buffers in 567 nets.
    [INFO RSZ-0094] Found 4 endpoints with setup violations.
    worst slack max -1.30                                     (detailed placement)
    tns max -1.30

The worst path is the allocation loop, 17 cells from a credit flop of link 1
through the allocator's pick and grant into the head register of link 6::

    g_link[1].u_credit.credit_ok_q/QN      66.0 ps
    g_link[1].u_credit.g0 (INVx1)          131.0
    u_alloc.g119 ... u_alloc.g591 (9 cells) 458.7
    u_alloc.g592 (INVx1, fanout 7)         567.1    slew 225 ps
    g_link[6].u_queue.g69 ... g597 (6 cells) 879.9
    g_link[6].u_queue.head_addr_q[5]/D     required 878.6, slack -1.3 ps

The grant leaves the allocator on an INVx1 that drives seven loads with a
225 ps slew and takes 108 ps. The grant then fans out inside the queue again
(INVx1, fanout 8, 93 ps) to select the next head.

The tightest port path is the ``in_ready`` reset bound, 9.6 ps: the
synchronized core reset runs through three repair buffers of its
high-fanout net before the ``in_ready`` gate (289.4 ps against 299 ps).

Cells and checks
----------------

.. list-table::
   :header-rows: 1

   * - Class
     - Instances
   * - flops (8,301 SDFH, 14 synchronizer stages)
     - 8,315
   * - clock gates
     - 18
   * - logic
     - 25,675
   * - buffers and inverters
     - 12,139
   * - tie cells
     - 46
   * - macros
     - 12
   * - well taps and end caps
     - 2,937

``check_cells`` passed on the netlists of synthesis and of detailed placement,
with 9 SLVT cells (0.0%). ``check_floorplan`` passed on the placed database
(15 chains of 538 or 539 flops on ``clk``, 230 on ``ring_clk``), and failed,
as it must, on a copy with bank 0 turned to R90. The early sign-off run on
this database passed lock, placement, exceptions and constrained, and failed
sdc only on the port entries that the sign-off configuration does not yet
have (see ``runs/early_constraints.rst``).

Run times
---------

Each stage on 8 threads, on a machine shared with other runs:

.. list-table::
   :header-rows: 1

   * - Stage
     - Seconds
   * - synthesis
     - 77
   * - floorplan
     - 20
   * - power grid
     - 114
   * - scan replacement
     - 14
   * - global placement
     - 96
   * - scan stitching
     - 12
   * - detailed placement and repair
     - 74
   * - early sign-off
     - about 120

Runs
----

.. list-table::
   :header-rows: 1

   * - Synthesis inputs
     - WNS (ps)
     - TNS (ps)
     - Placed standard cells
     - Worst path
   * - first full RTL
     - -3.3
     - -3.3
     - 46,183
     - ``g_link[1].u_queue.head_bank_q[2]`` to ``g_link[3].u_queue.head_tag_q[8]``
   * - second
     - +4.2
     - 0
     - 46,156
     - ``g_link[2].u_queue.head_bank_q[2]`` to ``g_link[2].u_queue.next_tag_q[7]``
   * - ``a6b5f48afd4e``
     - -1.3
     - -1.3
     - 46,193
     - ``g_link[1].u_credit.credit_ok_q`` to ``g_link[6].u_queue.head_addr_q[5]``

Not checked: hold, which waits for the clock tree; the shift mode's timing;
routing congestion, since nothing was routed; and the drop across the grid.
