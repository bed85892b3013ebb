Wider slew cut and output buffers in the ECO round
==================================================

Two ECO rounds on one routed layout: the clean-checkout ``make signoff``
run of 2dd3015 from an empty build folder, moved to 61ab2ef before its ECO
round. Its detailed route took 3,261 s at 14 threads and ended with 0
markers (the same routed layout as 43385c2; the machine was new and 2.4
times as fast). The second round ran on a copy of that build in a clean
checkout of 8836fab. Both rounds at 8 threads.

The rounds
----------

======================================  ==================  ==================
Figure                                  61ab2ef             8836fab
======================================  ==================  ==================
Nets over 95% of the limit after swaps  44                  44
Repeaters, driver copies                64 on 32 nets, 2    64 on 32 nets, 2
Output buffers (wire over 11 ps at FF)  none                8 ``eg_data``
Cells added                             95                  103
Nets routed again                       580                 635
Router rounds, markers                  9, 0                8, 0
Round's own slew misses after routing   14                  2
Sign-off slew misses SS / TT / FF       5 / 2 / 10          2 / 1 / 1
Worst slew pin (SS)                     eco_repeater_63/A   eco_repeater_63/A
                                        462.5 ps            417.9 ps
Hold shift SS (sign-off)                -0.47 fs            -0.23 fs
Setup (sign-off figures)                +10.2 ps            +8.5 ps
check-abstract worst SS / TT / FF       3.76 / 3.17 / 2.97  2.38 / 2.34 / 2.19
                                        (FF fails, 6 arcs)  (all pass)
======================================  ==================  ==================

The 61ab2ef round kept the round's vias at 0 ohm; 8836fab gives them the
sign-off extraction's resistance (``flow/cut_rc.tcl``), so its extraction
differs slightly.

Sign-off of the 8836fab round::

  OPEN  electrical   7 of 13 items passed, 157 s
        fail slew/func/SS: 2 pins over; worst eco_repeater_63/A 0.4179 ns (at most 0.32), u_xbar.g7430/A2 0.3594 ns (at most 0.32)
  FAIL  slack        44 of 45 items passed, 159 s
        fail hold/shift/SS: -0.000231 ns (at least 0), ring_rst_n to u_events.u_ring_rst_sync.meta_q$_SDFF_PN0_/D; 1 of 17912 endpoints miss, by 0.000231 ns in all
  SIGNOFF FAIL mfe (not signed off): 26 passed; failed: slack, rebuilt; open: electrical

The ``rebuilt`` check failed because the committed views were those of
6ce1a38; the views of this round are committed with this record. Power
85.035 mW, placed size 52,109 (+8.6%).

Own checks of the 8836fab round: check-size, check-cells, check-floorplan,
scan-sim (16 chains, 9,987 bits) and xcheck pass, and each bad input fails.
check-abstract passes at every corner::

  check_abstract: SS, 2579 ports, 5858 arcs compared, worst difference 2.38 ps ({eg_data[541]} clk output rise: flat 431.69, abstract 429.31)
  check_abstract: TT, 2579 ports, 5858 arcs compared, worst difference 2.34 ps ({eg_data[265]} clk output rise: flat 329.39, abstract 327.05)
  check_abstract: FF, 2579 ports, 5858 arcs compared, worst difference 2.19 ps ({eg_data[793]} clk output rise: flat 264.79, abstract 262.60)

The 61ab2ef round's check-abstract failed at FF on 6 arcs of
``eg_data[537]``, ``[543]`` and ``[544]`` (worst 2.97 ps), as before.

Output wire delays
------------------

On the round's extraction of the routed layout the wire from the driver to
the pin takes 21.47 ps at FF for ``eg_data[539]``, 21.45 for ``[543]``,
21.33 for ``[540]``, 20.93 for ``[537]`` and 18.25 for ``[544]``, then
15.88 (``[795]``), 12.23 (``[545]``), 11.44 (``[542]``) and 10.71 ps
(``[1083]``). The four outputs that failed read 2.9 to 3.0 ps early in
the abstract, about 14% of their wire's delay. The round buffers the
eight outputs over 11 ps.

Open
----

- The wider cut put ``eco_repeater_63`` on a segment whose input net reads
  417.9 ps at SS; the round's own timing after routing counted 2 misses.
  Not traced yet.
- ``ring_rst_n`` to ``u_events.u_ring_rst_sync.meta_q`` misses hold by
  0.23 fs at SS in shift mode.
