Sign-off with repeaters on the crossbar nets
============================================

This run gives the current layout of mfe. It is the clean-checkout run of
43385c2 (``runs/signoff_closure.rst``) up to its detailed route, followed
by the ECO round of 4ba866b, which places repeaters along the data flow of
the nets over the slew limit (``runs/slew_routed.rst``), and by the final
stage, the views and the sign-off. The checkout was of 4ba866b and its
build folder a copy of that run's stage results. Every stage up to the
detailed route has the same input content in both commits, so make kept
them, and ran the ECO round and the stages after it. The sign-off was run
again after the views and the pending list of 1941b23 were committed,
because the first one failed ``rebuilt`` on the views of 43385c2 alone.
The flow files of the head are those of 4ba866b, because 75d0e30 restored
the ECO step that 97215a3 had changed, and later commits change only the
views, the pending list, ``runs/``, ``doc/`` and the README.

ECO round
---------

::

  eco, routed: 256 slew, 0 capacitance misses
  eco: 85 nets over the slew limit on the extracted wires
  eco: 76 repeaters on 56 nets, a segment at most 50 um
  eco: 125 cells added, 1 resized, 0 moved, 0 removed
  eco: 775 nets to route again
  eco: routed in 3638 s
  eco: 0 router markers
  eco, after the round: slow, setup WNS 3.9 ps TNS 0.0 ps, hold WNS 0.3 ps TNS 0.0 ps
  eco, after the round: fast, setup WNS 127.9 ps TNS 0.0 ps, hold WNS 3.3 ps TNS 0.0 ps
  eco, after the round: 61 slew, 0 capacitance misses

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Figure
     - 43385c2, resizer's ECO round
     - This run, repeaters
   * - Slew misses, SS / TT / FF
     - 88 / 57 / 60
     - 47 / 14 / 22
   * - Worst slew at SS
     - 660 ps (``u_xbar.g2784/B``)
     - 415 ps (``eco_repeater_10/A``)
   * - Setup at SS, func
     - +4.3 ps
     - +3.9 ps
   * - Output setup at SS
     - +9.2 ps (``eg_valid[2]``)
     - +7.2 ps (``eg_valid[2]``)
   * - Hold at SS / TT / FF
     - +2.8 / +5.6 / +3.1 ps
     - +0.6 / +1.9 / +3.4 ps
   * - Port-register skew at SS
     - 42.4 ps
     - 43.1 ps (limit 46.85)
   * - Static drop, VDD / VSS
     - 1.890% / 1.587%
     - 1.890% / 1.588%
   * - Power, workload at TT
     - 84.97 mW
     - 84.98 mW
   * - Placed standard cells
     - 52,102
     - 52,131
   * - Router markers, LVS, DRC
     - 0, pass, pass
     - 0, pass, pass

The worst hold paths at SS are ``in_data[2]`` into
``u_ingress.beat_data_q[2]`` (+0.63 ps, func) and ``ring_rst_n`` into
``u_events.u_ring_rst_sync.meta_q`` (+0.62 ps, shift), so hold at the
ports now meets with well under 1 ps to spare.

Project checks
--------------

On the same build (``make -k own-checks`` in ``make signoff``):
``check-size`` 52,131 placed standard cells (+8.6%, limit +10%),
``check-cells`` (SLVT 422 of 52,143 instances, 0.8%), ``check-floorplan``,
the scan shift simulation (16 chains, 9,987 bits) and ``make xcheck``
(437 edges, no unknown output) pass, and each bad input fails.
``check-abstract`` passes at SS (3.78 ps) and TT (3.21 ps) and fails at FF
on the same 7 ``eg_data`` arcs as 43385c2, worst 2.98 ps
(``runs/abstract_check.rst``).

What is open
------------

Slew (47 pins at SS) and the abstract at FF stand in ``signoff/pending``.
The remaining slew misses are the first segments behind BUFx2 and INVx2
drivers, one single-load INVx1 net of a bank's read data and one 58-load
scan enable leaf. Sizing those drivers in the same round met all but 21
misses on the extracted wires and lost hold at SS (``runs/slew_routed.rst``).
