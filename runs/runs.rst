Runs
====

Each row is one run of the flow that decided something. Timing is at SS in
the functional mode with ideal clocks until the clock tree is built. A dash
means that the stage reached does not give the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Instances
   * - ``early_constraints`` (allocator, mask table and queues still empty)
     - scan stitching, early sign-off
     - -
     - -
     - -
     - -
     - -
     - 10,963
     - 32,379
   * - ``pdn_queue_straps`` (failed)
     - power grid
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``place_4_banks``, first full RTL
     - detailed placement
     - -3.3
     - -3.3
     - -
     - -
     - -
     - 13,466
     - 46,183
   * - ``place_4_banks``, second
     - detailed placement
     - +4.2
     - 0
     - -
     - -
     - -
     - 13,462
     - 46,156
   * - ``place_4_banks``, ``a6b5f48afd4e``
     - detailed placement, early sign-off
     - -1.3
     - -1.3
     - -
     - -
     - -
     - 13,465
     - 46,193

   * - ``clock_tree``, buffered macro clocks
     - clock tree, setup and hold repair
     - +6.9
     - 0
     - +2.7 (FF)
     - -
     - -
     - 14,191
     - 53,871
   * - ``global_route``, 25% derate (stopped)
     - global route
     - -
     - -
     - -
     - 141 after 10 rounds
     - -
     - -
     - -
   * - ``global_route``, 12% derate
     - global route
     - -16.5
     - -356.4
     - -32.0 (FF)
     - 0
     - -
     - -
     - -
   * - ``route``, detailed route and final stage (sign-off's timing)
     - final database and GDS, full sign-off (FAIL: ir, slack, clocks,
       electrical, record; rtl open)
     - -28.9
     - -570.7
     - -34.8 (SS), -52.8 (FF)
     - 0
     - 0 router markers
     - 14,324
     - 54,199
   * - ``egress_fence``, leaf-ordered chains, no fences (new RTL and grid)
     - clock tree, setup and hold repair
     - +6.4
     - 0
     - -6.4 (FF)
     - -
     - -
     - 13,998
     - 50,430
   * - ``egress_fence``, same, global route (stopped at the report)
     - global route, before repair
     - -44.0
     - -4,247.7
     - -26.3 (FF)
     - 0
     - -
     - -
     - -
   * - ``egress_fence``, fences, one placement
     - clock tree, setup and hold repair
     - +6.1
     - 0
     - -2.0 (FF)
     - -
     - -
     - 14,091
     - 50,115
   * - ``egress_fence``, fences, second placement
     - clock tree, setup and hold repair
     - +4.6
     - 0
     - -1.7 (FF)
     - -
     - -
     - 13,829
     - 48,927
   * - ``egress_fence``, same, first global route repair
     - global route, repair, incremental route
     - +5.0
     - 0
     - -24.0 (FF)
     - 0
     - -
     - 14,027
     - 50,057
   * - ``egress_fence``, same, constraints read again, second hold repair
     - global route, repair, incremental route
     - +5.2
     - 0
     - -11.6 (FF)
     - 0
     - -
     - 14,030
     - 50,091
   * - ``route_fences``, clean checkout of 2c4e6b1
     - detailed route, stopped in round 12
     - +5.2 (global route)
     - 0
     - -11.6 (FF, global route)
     - 0
     - 257 router violations
     - 14,030
     - 50,091
   * - ``fence_packing``, 9c26e53, packed link cells in the second placement
     - detailed route, stopped in round 2
     - +3.4 (global route)
     - 0
     - +0.2 (FF, global route)
     - 0
     - 11,766 router violations after round 1
     - -
     - 52,636 (with taps)
   * - ``signoff_fences``, clean checkout of 6c6fdf4 / bafa205, 55% regions
     - detailed route
     - +5.4 (global route)
     - 0
     - -16.6 (FF, global route)
     - 0
     - 1 router marker (short to VDD)
     - 13,983
     - 49,881
   * - ``signoff_fences``, same routed database, sign-off without the ECO
     - full sign-off, SIGNOFF FAIL
     - -12.5 (output), -9.4 (internal)
     - -57.6 (internal)
     - -21.7 (FF)
     - 0
     - drc pass; 1 short in lvs and routing
     - 13,983
     - 49,881
   * - ``signoff_fences``, ECO round of the clean run
     - ECO detailed route, stalled after a DRT-1231 restart, stopped
     - -12.5 (extracted, before repair)
     - -70.1 (extracted, before repair)
     - -22.3 (FF, extracted, before repair)
     - -
     - about 17,150 router violations from round 3 on
     - -
     - 50,595 (49,881 + 714)
   * - ``signoff_fences``, same repair, scan-enable net rerouted at once
     - ECO detailed route, round 2, stopped
     - -
     - -
     - -
     - -
     - 1,125 router violations after round 1
     - -
     - 50,595
   * - ``signoff_fences``, clean run of bafa205 after its ECO round
     - full sign-off, SIGNOFF FAIL
     - -45.5
     - -524.0
     - -0.37 (SS)
     - 0
     - drc pass; 1 short in lvs and routing; 17,147 ECO router markers
     - -
     - 50,595
   * - ``clock_tree_hold``, clean checkout of 02fbe46
     - detailed route, round 3, stopped
     - +6.4 (global route)
     - 0
     - -1.7 (FF, global route)
     - 0
     - 9,161 router violations after round 2
     - 14,301
     - 53,053 (over 52,800)
   * - ``clock_tree_hold``, tree and global route stages of 9276b9f on the same placement
     - global route
     - +20.1
     - 0
     - -12.0 (FF, one shift path)
     - 0
     - -
     - 14,124
     - 50,561
   * - ``route_clock_tree``, clean checkout of 9276b9f
     - detailed route, 40 rounds
     - -7.5 (extracted by the ECO stage)
     - -35.6
     - -2.4 (FF, extracted)
     - 0
     - 1 router marker (M2 short between two signals)
     - 14,124 (global route)
     - 50,573
   * - ``closure_causes``, global route stage of 43385c2 (second slew repair, new margins)
     - global route
     - +30.2
     - 0
     - +0.8 (FF)
     - 0
     - -
     - 14,212
     - 50,980 (53,929 instances with taps)
   * - ``signoff_closure``, clean checkout of 43385c2, after its ECO round
     - sign-off
     - +4.3
     - 0
     - +2.8 (SS, sign-off)
     - 0
     - 0 router markers, sign-off drc passed
     - 14,295
     - 52,102
   * - ``slew_routed``, second repeater form (97215a3) on the routed layout of 43385c2 (ECO round kept the routed database)
     - ECO round
     - +3.4 (extracted by the ECO stage)
     - 0
     - -8.0 (SS, extracted)
     - 0
     - 0 router markers
     - -
     - -
   * - ``signoff_repeaters``, ECO round of 4ba866b on the routed layout of 43385c2
     - sign-off
     - +3.9
     - 0
     - +0.6 (SS, sign-off)
     - 0
     - 0 router markers, sign-off drc passed
     - 14,299
     - 52,131
   * - ``slew_swaps``, ECO round of 5fddaf8 with SLVT swaps and 105 output buffers, on the routed layout of 43385c2 (stopped)
     - ECO round, detailed route
     - -
     - -
     - -
     - 0
     - 336 router violations after 11 rounds
     - -
     - -
   * - ``slew_swaps``, ECO round of 72482b9 (SLVT swaps, repeaters at 35 um) on the routed layout of 43385c2
     - sign-off
     - +13.5
     - 0
     - +0.09 (SS, shift, sign-off)
     - 0
     - 0 router markers, sign-off drc passed
     - 14,292
     - 52,062
   * - ``eco_wider_cut``, ECO round of 61ab2ef (cut at 95%) on the routed layout of the clean run of 2dd3015
     - sign-off
     - +10.2
     - 0
     - -0.00047 (SS, shift, sign-off)
     - 0
     - 0 router markers, sign-off drc passed
     - -
     - -
   * - ``eco_wider_cut``, ECO round of 8836fab (cut at 95%, 8 output buffers) on the same routed layout
     - sign-off
     - +8.5
     - 0
     - -0.00023 (SS, shift, sign-off)
     - 0
     - 0 router markers, sign-off drc passed
     - -
     - 52,109
   * - ``eco_rounds``, two ECO rounds of fa365e9 (spaced repeaters, second round) on the routed layout of the clean run of f5af5f8
     - sign-off
     - +10.95
     - 0
     - +1.59 (SS, shift, sign-off)
     - 0
     - 0 router markers, sign-off drc passed
     - -
     - 52,192
   * - ``eco_rounds``, three ECO rounds of 2c85521 (test-mode reset repair) on the same routed layout, trial sign-off
     - sign-off, SIGNOFF PASS
     - +11.04
     - 0
     - +3.12 (FF, sign-off)
     - 0
     - 0 router markers, sign-off drc passed
     - -
     - -
   * - ``eco_rounds``, ``make signoff`` of 22ff95c (ECO rounds of cf5f9e2 on the same routed layout)
     - sign-off, SIGNOFF PASS
     - +11.04
     - 0
     - +3.12 (FF, sign-off)
     - 0
     - 0 router markers, sign-off drc passed
     - -
     - 52,198
   * - ``bank_pick_age``, clean run of 72e49cc (pick by head age, crossbar mapped without ABC's buffers), stopped
     - global route; CI floorplan check failed (starting utilization 44.81%)
     - -
     - -
     - -
     - -
     - -
     - -
     - 49,553 (clock tree stage)
   * - ``bank_pick_age_layout``, clean run of a33950c (pick by head age), global route
     - global route
     - +18.2
     - 0
     - +1.5 (FF)
     - 0
     - -
     - -
     - 51,377
   * - ``bank_pick_age_layout``, the same run, detailed route
     - detailed route
     - +28.1
     - 0
     - +14.8 (FF)
     - 0
     - 0 router markers
     - -
     - 52,048
   * - ``bank_pick_age_layout``, the same run after its three ECO rounds, trial sign-off
     - sign-off, SIGNOFF FAIL (clocks: port skew 55.7 ps at SS, clock slew 63.9 ps at TT; rebuilt)
     - +9.02
     - 0
     - +4.73 (SS, sign-off)
     - 0
     - 0 router markers, sign-off drc passed
     - -
     - 52,244
   * - ``bank_pick_age_layout``, port timing ECO of 7de9ad4, ``make signoff`` at eec95b2
     - sign-off, SIGNOFF PASS
     - +9.02
     - 0
     - +4.73 (SS, sign-off)
     - 0
     - 0 router markers, sign-off drc passed
     - 14,323
     - 52,253
   * - ``bank_pick_order_layout``, clean run of 873144d (pick order of the same cycle), detailed placement
     - detailed placement
     - +0.39
     - 0
     - -
     - -
     - -
     - -
     - 47,756
   * - ``bank_pick_order_layout``, the same run, global route
     - global route
     - +30.4
     - 0
     - +0.6 (FF)
     - 0
     - -
     - -
     - 52,070
   * - ``bank_pick_order_layout``, detailed route with a 15 ps hold margin (stopped)
     - detailed route, hold repair
     - -
     - -
     - -
     - -
     - -
     - -
     - 53,042
   * - ``bank_pick_order_layout``, detailed route with a 10 ps hold margin (f08e324)
     - detailed route
     - +30.4 (estimate)
     - 0
     - +10.0 (FF, estimate)
     - 0
     - 0 router markers
     - -
     - 52,085
   * - ``bank_pick_order_layout``, ECO rounds 1 and 2 (each kept its input for one router marker), stopped in round 3
     - ECO round 3
     - +27.4 (extracted)
     - 0
     - -19.9 (SS, extracted)
     - 0
     - 0 router markers
     - -
     - 52,085
   * - ``bank_pick_order_layout``, ECO rounds again with the marker allowance (722e0de) and the port timing ECO
     - port timing ECO, ``signoff run`` without record (SIGNOFF PASS)
     - +24.4 (extracted)
     - 0
     - +5.4 (SS), +2.9 (FF), extracted
     - 0
     - 0 router markers
     - -
     - 52,434
   * - ``ingress_ready_layout``, clean run of 0f6f49d (ingress count, 65 replies a queue), detailed placement
     - detailed placement
     - +1.98
     - 0
     - -
     - -
     - -
     - -
     - 47,562
   * - ``ingress_ready_layout``, the same run, detailed route
     - detailed route
     - +24.5
     - 0
     - +12.1 (SS), +10.0 (FF)
     - 0
     - 0 router markers
     - -
     - 51,849
   * - ``ingress_ready_layout``, three ECO rounds and the port timing ECO, ``make signoff`` at cf90818
     - sign-off (SIGNOFF PASS)
     - +25.2
     - 0
     - +3.54 (SS), +3.43 (FF)
     - 0
     - 0 router markers, DRC and LVS clean
     - -
     - 52,056
   * - ``bank_pick_rank_layout``, clean run of 44026eb (rank of equal ages by queue counts), detailed placement
     - detailed placement
     - +0.26
     - 0
     - -
     - -
     - -
     - -
     - 48,368
   * - ``bank_pick_rank_layout``, the same run, detailed route
     - detailed route
     - +20.6
     - 0
     - +19.9 (SS), +10.0 (FF)
     - 0
     - 1 router marker
     - -
     - 52,067
   * - ``bank_pick_rank_layout``, three ECO rounds and the port timing ECO of 90e7007, sign-off at b13c604
     - sign-off (SIGNOFF OPEN, the known-miss goal pending)
     - +8.37
     - 0
     - +7.55 (SS), +3.30 (FF)
     - 0
     - 0 router markers, DRC and LVS clean
     - -
     - 52,249

Area is the design area that OpenROAD reports, macros included. Instances are
placed standard cells, without well taps, end caps and macros.
``runs/bank_count.rst`` gives the synthesis counts at 3 to 6 banks.
