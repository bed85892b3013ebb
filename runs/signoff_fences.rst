Sign-off of the fenced layout
=============================

``make signoff`` was started on a clean clone of commit 6c6fdf4 with an
empty build folder. Before its ECO stage began, the clone was moved to
commit bafa205, which changes only ``flow/eco.tcl`` (the router's command
for ``tee``); every stage before the ECO has the same inputs in both
commits, and the stages decide by the content of their inputs. The run is
therefore a run of bafa205.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - synthesis
     - 94
     - 45,537 cells
   * - floorplan, power grid, scan replacement
     - 18, 97, 14
     -
   * - global placement (two placements, fences)
     - 156
     - 107 other cells left inside the regions
   * - scan stitching, detailed placement
     - 28, 86
     - WNS -3.7 ps
   * - clock tree
     - 468
     - 486 hold buffers; setup +5.4 ps, hold +2.3 ps (SS), -5.4 ps (FF)
   * - global route with repair
     - 905
     - no overflow, 744,012 um; setup +5.4 ps, hold -6.0 ps (SS),
       -16.6 ps (FF), 120 slew misses
   * - detailed route
     - 7,350
     - 1 marker left after the last round
   * - ECO round
     - 5,836
     - 17,147 router markers left, see below

Detailed route
--------------

Violations at the end of each pass, from the router's log::

    21172 7921 7915 2106 1304 933 786 592 449 352 195 133 62 27 18 18
    4 4 4 3 3 1 1 1 1 1 1 1 1 1 1 1 1 1 1 1 1 1

It was down to one violation after its 22nd pass and kept it to the end of
its 40 rounds: a short on M3 between the signal ``_04087_`` and a VDD via
stack at (170.007, 127.693) um, in egress link 6's region. The wire length
is 661,022 um.

Sign-off of the clean run
-------------------------

After the ECO round the clean run made the final database, the GDS and the
views, and ran the whole sign-off in both modes at every corner: SIGNOFF
FAIL, with 21 checks passed.

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - drc
     - pass (258 rules on 62 of the die's 308 windows), although the ECO
       router's own report kept 17,147 markers
   * - lvs, routing
     - fail: the one short of detailed route, VDD to ``_04087_`` on M3
   * - setup, func, SS
     - -45.5 ps, 49 of 17,906 endpoints (``g_link[7].u_queue.head_valid_q``
       to ``u_mask_table.mask_q[552]``), 0.524 ns in all; outputs pass
       (+7.4 ps at ``eg_valid[1]``)
   * - hold
     - -0.37 ps at SS on one endpoint (``in_valid`` to
       ``u_ingress.beat_valid_q``); TT and FF pass
   * - slew
     - 1,010 pins over 320 ps at SS, 617 at TT, 544 at FF; worst
       ``u_xbar.g2681/B``, 1.01 ns at SS
   * - port buffers
     - 16 output ports driven by logic, as before the ECO round
   * - port-register clock skew, func
     - pass: 24.5 ps at SS from the mean of 348.2 ps
   * - IR drop
     - pass: VDD 1.890%, VSS 1.469%
   * - rtl, removal, record
     - pass
   * - power, workload
     - 84.67 mW at TT; wire length 719,750 um

Own checks on its final netlist: check-size passed (50,595 placed standard
cells, +5.4%), check-cells passed (SLVT 607 of 50,607 instances, 1.2%),
check-floorplan passed, the scan shift simulation passed (16 chains, 8,301
flops, 9,987 bits, no mismatch), and xcheck failed to compile as in the
run below.

Sign-off of the routed database without the ECO round
------------------------------------------------------

While the ECO round ran, ``make signoff ECO=0`` was run in a second clean
clone of bafa205, given the clean run's databases up to detailed route. It
made the final database, the GDS and the views from the routed database,
and ran the whole sign-off and the project's own checks. Its result is
SIGNOFF FAIL, with 21 checks passed. What it measured:

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - drc
     - pass (258 rules, 62 windows)
   * - lvs, routing
     - fail: the one short, VDD to ``_04087_`` on M3
   * - setup, func, SS
     - -9.4 ps, 15 of 17,906 endpoints (``g_link[5].u_queue.head_bank_q[3]``
       to ``u_mask_table.mask_q[493]``)
   * - output setup, func, SS
     - -12.5 ps, ``u_core_reset.sync_q`` to ``eg_valid[1]``
   * - hold
     - -14.5 ps at SS (8 endpoints), -15.6 ps at TT (9), -21.7 ps at FF
       (123), ``in_data`` inputs into ``u_ingress.beat_data_q``, and
       ``scan_in[9]`` at SS
   * - slew
     - 1,688 pins over 320 ps at SS, 289 at TT, 161 at FF; worst
       ``u_xbar.g9732/A2``, 567 ps at SS
   * - port buffers
     - 16 output ports driven by logic: ``in_ready`` and 15 ``scan_out``
       ports
   * - port-register clock skew, func
     - pass: 22.1 ps at SS from the mean of 338.8 ps (limit 46.85 ps)
   * - IR drop
     - pass: VDD 1.889% at queue macro ``g_link[2]``, VSS 1.464%
   * - rtl
     - pass: 8,350 of 8,352 registers proved, 2 on 20,000 random cycles
   * - power, workload
     - 84.15 mW at TT
   * - removal, record
     - pass

The project's own checks on the final netlist of that run:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - check-size
     - pass: 49,881 placed standard cells, +3.9% on 48,000
   * - check-cells
     - pass: approved cells only; SLVT 252 of 49,893 instances (0.5%)
   * - check-floorplan
     - pass
   * - scan-sim
     - pass: 16 chains, 8,301 flops, 9,987 bits compared, no mismatch
   * - xcheck
     - fail: Icarus could not elaborate ``rtl/mfe_alloc.sv`` (the packed
       pick order of e03ce0a); fixed in d5b9dec, where ``make xcheck``
       passes, but no layout has been built from d5b9dec

ECO round of the clean run
--------------------------

On the extracted wires of the routed database the ECO round read::

    eco, routed: slow, setup WNS -12.5 ps TNS -70.1 ps, hold WNS -14.0 ps TNS -41.4 ps
    eco, routed: fast, setup WNS 135.7 ps TNS 0.0 ps, hold WNS -22.3 ps TNS -267.0 ps
    eco, routed: 1688 slew, 0 capacitance misses

It inserted 358 slew buffers on 368 nets, resized 17 cells for setup and
inserted 356 hold buffers (714 cells added, 21 resized, 2 moved), and took
the wires off 4,176 nets, 2,740 of them beside the changed cells. The
router then stopped in its first round, 12 minutes in::

    [ERROR DRT-1231] Pin g_egress\[2\].u_egress.data_q\[211\]$_DFF_P_/SE does not have access point
    eco: DRT-1231 on g_egress\[2\].u_egress.data_q\[211\]$_DFF_P_/SE, taking the wires off net1059

The stage took the wires off that scan-enable net and ran the router again,
as it is written to. The second run's rounds ended with 37,003, 18,287,
17,714, 17,229, 17,184, 17,183 and 17,183 violations: after the third
round it no longer reduced them. On the first layout (aa07f83) a separate
run of the stage added 956 cells, took the wires off 7,442 nets and routed
them from 16,563 violations to 0 in seven rounds without a restart; it then
stopped on the marker file's name, which bafa205 mends. The stage ended
its 30 rounds with 17,147 markers, 5,713 s after it started routing, and
wrote its database::

    eco, after the round: slow, setup WNS -45.5 ps TNS -524.0 ps, hold WNS 0.8 ps TNS 0.0 ps
    eco, after the round: fast, setup WNS 133.9 ps TNS 0.0 ps, hold WNS 0.1 ps TNS 0.0 ps
    eco, after the round: 1017 slew, 0 capacitance misses
    eco: 53544 instances

The hold misses were repaired; setup and slew got worse on the rerouted,
unfinished wires. The clean run then went on to the final database, the
GDS, the views and the whole sign-off (below).

The restart as the cause
------------------------

To tell the stuck restart from the layout, the ECO round was run again on
the clean run's routed database in a separate session, with one change to
a scratch copy of ``flow/eco.tcl``: the wires of the scan-enable net named
by the DRT-1231 (``net1059``) were taken off together with the 4,176
others, before the first router call. The repair was the same (714 cells
added). The router then ran without a restart, and its first rounds ended
with 19,850 and 1,125 violations, falling as on the first layout, where
the clean run's restarted router had stayed at about 17,150. The
stall therefore comes with the restart after an aborted router call in the
same OpenROAD session, not with the layout or the repair; only two rounds
of the second session were seen. The stage should rather write its
database before routing, and on DRT-1231 run the router again in a fresh
session from that database with the named nets' wires taken off too. That
session was stopped in its third round, to leave the machine to the clean
run's sign-off.
