Layout of the bank pick rank
============================

This is the clean run of commit 44026eb (the rank of equal ages by queue
counts and the age that stops at 63 of ``runs/bank_pick_rank.rst``) from an
empty build folder, with the flow settings of that commit. Later commits
change the testbench, the documents, the floorplan check, the number of
attempts after a DRT-1231 stop and the port timing ECO (a nudge at router
markers, below). The RTL, the constraints and the stage scripts up to the
third ECO round are those of 44026eb, so every stage before the port timing
ECO was kept by its input hash.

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
     - 46,991 (synthesized)
     - 43
   * - detailed placement
     - +0.26
     - -
     - -
     - -
     - 48,368
     - 55
   * - clock tree
     - +3.5
     - +12.6 / -1.1
     - 0
     - -
     - 50,407
     - 659
   * - global route, after repair
     - +20.6
     - +15.0 / -1.9
     - 26
     - 0 overflow
     - 52,058
     - 1,052
   * - detailed route (9 hold buffers)
     - +20.6
     - +19.9 / +10.0
     - 26
     - 1
     - 52,067
     - 4,366
   * - ECO round 1 (three DRT-1231 stops, then routed)
     - +8.4
     - +7.4 / +3.3
     - 1
     - 1
     - 52,226
     - 2,559 + 2,392
   * - ECO round 2 (one DRT-1231 stop)
     - +8.3
     - +7.4 / +3.3
     - 0
     - 1
     - 52,239
     - 1,475
   * - ECO round 3
     - +8.3
     - +7.4 / +3.3
     - 0
     - 1
     - 52,242
     - 965
   * - port timing ECO (a nudge at the marker and a driver copy)
     - +8.4
     - +7.6 / +3.3
     - 0
     - 0
     - 52,249
     - 918

The machine ran testbench, mutant and CI jobs beside the detailed route and
the first two rounds, so their times (4,366 s for the detailed route against
2,302 s in the run of 0f6f49d) are not figures of the design.

The rank costs 809 synthesized cells and 806 placed cells at detailed
placement, and the clock tree stage added fewer hold buffers than in the run
of 0f6f49d (275 against 420), so the placed count stays within the bound of
52,800 (review row W1). The worst setup path after the rounds is an output,
``eg_valid[2]`` from its link's reset synchronizer, not the allocation loop.

Round 1 stopped three times on DRT-1231, each time on the scan enable pin
of another egress flop (nets ``net1248``, ``_03026_`` and ``net1148``). The
make recipe then allowed three attempts, so the round was started again
with the three nets kept in its reroute file, and it routed in the next
attempt. The recipe now allows six.

The detailed route left one M3 spacing marker between net ``_02952_`` (the
scan output of ``g_egress[2].u_egress.data_q[55]`` into
``data_q[92]``) and a VDD via stack at (72.90, 127.17) um, and all three rounds left it as
well, although each took the net's wires off and routed it again::

    violation type: Metal Spacing
        srcs: net:_02952_ net:VDD
        bbox = (72.8970, 127.1530) - (72.9000, 127.1870) on Layer M3

The port timing ECO now moves the cell whose pin on a marker's net lies
nearest the marker by 8 sites (``data_q[92]``, whose scan input the net
reaches) and routes its nets again, which cleared the marker. Its first
version stopped there, and sign-off then failed the slew limit on 14 to 47
scan enable pins of link 2 (up to 326 ps at SS and 351 ps at FF against
320 ps), because the move had rerouted net ``net1155``, 84 loads on one
BUFx24. A swap of that driver to its SLVT twin left 321.8 ps at SS on the
same wires, so the stage now gives each net of a moved cell with more than
16 loads the rounds' driver copy for its far half. With it the flow's own
extraction shows no slew miss and no router marker.

No port register was further than 38 ps from the mean, so the stage moved
no clock pin.

Sign-off
--------

``signoff run signoff/mfe.toml --record`` and ``make -k own-checks`` at
b13c604, with the views of this layout committed, gave SIGNOFF OPEN, and
every own check passed with each bad input failing as it must::

    SIGNOFF OPEN mfe (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, levels, faults, record
    check_size: placed standard cells 52249, unplaced 0, taps, end caps, fill and decap 90550, macros 12
    check_cells: SLVT 1485 of 52261 instances, 2.8% (limit 28%)
    check_abstract: SS, 2579 ports, 5858 arcs compared, worst difference 2.39 ps

The open goal is ``bench_known_miss_beats_per_cycle`` at 0.9981 (design
review row W2), listed in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Layout of 0f6f49d (cf90818)
     - This layout (b13c604)
   * - setup, func, SS / TT / FF (ps)
     - +25.2 / +115.4 / +149.9
     - +8.37 / +100.6 / +140.4
   * - hold, SS / TT / FF (ps)
     - +3.54 / +6.30 / +3.43
     - +7.55 / +8.39 / +3.30
   * - worst slew at SS (ps)
     - 314.1
     - 319.1
   * - port register offset from the mean, SS (ps)
     - 33.1
     - 30.3
   * - clock pin slew at TT (ps)
     - 37.6
     - 29.1
   * - static drop, VDD / VSS
     - 1.909% / 1.474%
     - 1.904% / 1.472%
   * - workload power at TT (mW)
     - 85.04
     - 85.14
   * - placed standard cells
     - 52,056
     - 52,249
   * - abstract against flat timing, SS / TT / FF (ps)
     - 2.41 / 2.24 / 2.17
     - 2.39 / 2.14 / 2.01

Setup at SS is thin (+8.37 ps, on the output ``eg_valid[2]`` from its
link's reset synchronizer), as is slew (319.1 ps against 320 at
``g_link[0].u_queue.g54/A``). The worst register-to-register path was not
read out for this record.
