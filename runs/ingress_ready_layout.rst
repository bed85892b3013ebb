Layout of the ingress count
===========================

This is the clean run of commit 0f6f49d (the ingress count and the 65-reply
queue limit of ``runs/ingress_ready_lock.rst``) from an empty build folder,
with the flow settings of 722e0de. Later commits change comments, documents
and the testbench only. The netlist of their sources is bit-identical to that
of 0f6f49d (``make synth`` in a scratch checkout, compared with ``cmp``), so
every stage after synthesis was kept by its input hash.

Stages
------

Timing is at SS in the functional mode, with ideal clocks until the clock
tree is built, and from the flow's own extraction after detailed route.
Cells are placed standard cells from ``check_size``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold, SS / FF (ps)
     - Slew misses
     - Markers
     - Cells
     - Time (s)
   * - synthesis
     - -
     - -
     - -
     - -
     - 46,182 (synthesized)
     - 45
   * - detailed placement
     - +1.98
     - -
     - -
     - -
     - 47,562
     - 48
   * - clock tree
     - +5.8
     - +6.4 / -3.2
     - 3
     - -
     - 49,712
     - 558
   * - global route, after repair
     - +24.5
     - -3.1 / -8.5
     - 40
     - 0 overflow
     - 51,826
     - 1,682
   * - detailed route (23 hold buffers on 19 endpoints)
     - +24.5
     - +12.1 / +10.0
     - 40
     - 0
     - 51,849
     - 2,302
   * - ECO round 1 (one restart on DRT-1231)
     - +24.9
     - +3.4 / +3.4
     - 20
     - 0
     - 52,028
     - 2,212
   * - ECO round 2
     - +25.2
     - +3.4 / +3.5
     - 2
     - 0
     - 52,049
     - 807
   * - ECO round 3
     - +25.2
     - +3.4 / +3.5
     - 0
     - 0
     - 52,050
     - 622
   * - port timing ECO (no clock pin moved, 6 cells added or changed)
     - +25.2
     - +3.4 / +3.5
     - 0
     - 0
     - 52,056
     - 619

The clock tree stage ran while other jobs loaded the machine, so its time of
558 s (265 s in the run of 873144d) is not a figure of the design.

Every ECO round and the port timing ECO left no router marker, so the
marker allowance of the rounds was not used. Round 1 stopped once on
DRT-1231 (net ``_03019_``, the scan input of
``g_egress[3].u_egress.tag_q[7]``) and routed again in a new session. The
port timing ECO found no port register more than 38 ps from the mean, so it
only buffered outputs.

Sign-off
--------

``make signoff`` at cf90818, with the views of this layout committed, gave
SIGNOFF PASS and every own check passed::

    SIGNOFF PASS mfe: 29 passed; not applicable: frozen, antenna, levels, faults, record
    check_size: placed standard cells 52056, unplaced 0, taps, end caps, fill and decap 90434, macros 12
    check_cells: SLVT 1492 of 52068 instances, 2.9% (limit 28%)
    SCAN PASS: 16 chains, 8343 flops, 10009 bits compared, no mismatch
    check_abstract: SS, 2579 ports, 5858 arcs compared, worst difference 2.41 ps ({eg_data[1095]} clk output rise: flat 423.61, abstract 421.20)

.. list-table::
   :header-rows: 1

   * - Figure
     - Layout of a33950c (eec95b2)
     - This layout (cf90818)
   * - setup, func, SS / TT / FF (ps)
     - +9.02 / +96.9 / +136.5
     - +25.2 / +115.4 / +149.9
   * - hold, SS / TT / FF (ps)
     - +4.73 / +7.27 / +5.10
     - +3.54 / +6.30 / +3.43
   * - worst slew at SS (ps)
     - 312.3
     - 314.1
   * - port register offset from the mean, SS (ps)
     - 38.5
     - 33.1
   * - clock pin slew at TT (ps)
     - 34.5
     - 37.6
   * - static drop, VDD / VSS
     - 1.941% / 1.468%
     - 1.909% / 1.474%
   * - workload power at TT (mW)
     - 84.95
     - 85.04
   * - placed standard cells
     - 52,253
     - 52,056
   * - abstract against flat timing, SS / TT / FF (ps)
     - 2.65 / 2.44 / 2.37
     - 2.41 / 2.24 / 2.17

The hold margin at SS is thin (+3.54 ps, on ``in_data[148]`` into its
capture flop), as is the slew margin (314.1 ps against 320). The ECO
rounds repair hold with a 3 ps margin on their own extraction, and the
sign-off extraction agrees with it to a few tenths of a picosecond here.
