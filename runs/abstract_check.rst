Timing abstract against flat timing
===================================

The timing abstract of mfe (``views/mfe_SS.lib``, ``mfe_TT.lib`` and
``mfe_FF.lib``) is written by ``write_timing_model`` in ``make views``, one
OpenROAD session a corner, from the functional constraints without their
input drivers and with the corner's own extracted SPEF. ``make check-abstract``
times the routed netlist with the same SPEF at each corner and compares every
port's setup, hold and clock-to-output figure with the abstract's arc. A
figure passes within 1% or 2 ps.

On the signed-off layout (``runs/bank_pick_age_layout.rst``) the check
passes at SS, TT and FF, worst 2.65, 2.44 and 2.37 ps, all on the
clock-to-output arc of ``eg_data[1356]``. Before its port timing ECO, which
buffers the outputs whose wire takes over 9.8 ps at FF, it failed at FF on
one arc, ``eg_data[779]`` at 2.74 ps against a bound of 2.47 ps.

The results below are of the clean-checkout run of commit 43385c2 after its
ECO round (``build/views`` of that run, ``make -k own-checks`` in
``make signoff``).

Results
-------

======  =====  ======  ========  ===========================================
Corner  Ports  Arcs    Failures  Worst difference
======  =====  ======  ========  ===========================================
SS      2579   5858    0         3.76 ps, ``eg_data[537]`` clock to output
TT      2579   5858    0         3.17 ps, ``eg_data[537]`` clock to output
FF      2579   5858    7         2.96 ps, ``eg_data[537]`` clock to output
======  =====  ======  ========  ===========================================

::

  check_abstract: SS, 2579 ports, 5858 arcs compared, worst difference 3.76 ps ({eg_data[537]} clk output rise: flat 495.77, abstract 492.01)
  check_abstract: FAIL eg_data[537] output fall from clk: flat 280.09 ps, abstract 277.13 ps
  check_abstract: FF, 2579 ports, 5858 arcs compared, worst difference 2.96 ps ({eg_data[537]} clk output fall: flat 280.09, abstract 277.13)

The seven failures at FF are clock-to-output arcs of ``eg_data[537]``,
``[539]``, ``[543]`` and ``[544]``, by 2.6 to 2.96 ps against a bound of 2.6
to 2.8 ps, and the flat figure is the later one. These outputs leave their
INVx1 at the west end of link 2's region, 30 to 33 um from the pin. The
abstract lumps a port's net into the pin's capacitance and leaves out its
resistance, so a long output wire reads early. The same cause made the
``ring_out_data`` arcs of the layout of 9276b9f read up to 10.2 ps early at
SS (65 failures), which the output buffers at those pins removed
(``runs/closure_causes.rst``). The check stays failing at FF, and the miss is
listed in ``signoff/pending``.

On the layout of bafa205 the check failed on 68, 112 and 117 arcs at SS, TT
and FF, worst 27.00 ps at ``eg_data[172]``, whose driver was then far from
its pin.

How the figures are taken
-------------------------

The flat session reads the views constraints without port delays and gives
every input a delay of 0 from each clock. Only paths captured by the launching
clock count. Setup is the data arrival less the capture clock latency plus the
register's setup time, and hold is the latency less the arrival plus the hold
time. Clock to output is the latest arrival at the pin from the clock's rising
edge, with the constraints' 4 fF load. The abstract's output table is read at
the pin capacitance that it states plus that load, because OpenSTA adds the
pin capacitance of a macro's output to its net.

``write_timing_model`` leaves the timing derates out of every arc. On the
same netlist at SS, the rise setup of ``in_last`` was -185.85 ps with the
constraints' 5% derates and -205.30 ps without them, and the rise
clock-to-output of ``eg_valid[0]`` was 804.9 ps against 766.5 ps. The flat
timing of the check therefore leaves the derates out too. You must apply the
on-chip variation derates to the mfe instance at the slice level.

Bad input
---------

``make check-abstract-bad`` moves the rise setup arc of ``in_last`` in a copy
of the SS abstract by 10 ps (``tests/cases/abstract_moved_arc.py``) and must
fail on that arc. In the clean run of commit 43385c2::

  abstract_moved_arc: in_last setup rise -178.05605 -> -168.05605 in build/views/abstract_bad/mfe_SS.lib
  check_abstract: FAIL in_last setup rise from clk: flat -178.06 ps, abstract -168.06 ps
  check-abstract: the moved arc failed, as it must

Not checked
-----------

Minimum clock-to-output is not compared, because the abstract has no minimum
delay arcs. The scan shift mode has no abstract of its own.

The ECO run of 4ba866b (``runs/signoff_repeaters.rst``) gave the same
result: SS 3.78 ps and TT 3.21 ps pass, and FF fails on the same 7 arcs,
worst 2.98 ps at ``eg_data[537]``. A trial ECO round that also moved the
142 output drivers more than 25 um from their pins under them (on a copy of
the routed database of 43385c2, with the repeaters of 4ba866b) had 1,512
nets to route, against 775 without the moves::

  eco: 76 repeaters on 56 nets, a segment at most 50 um
  eco: 142 output drivers moved under their pins
  eco: 125 cells added, 1 resized, 142 moved, 0 removed
  eco: 1512 nets to route again

Its router went from 14,403 violations after the first round to 648 after
the eighth, about 50 minutes in, and was stopped there, so the moves' effect
on the abstract was not measured. The trial's script was not committed.

A second trial put a BUFx4 at the pin of each of the 105 outputs whose
driver sat more than 27 um from it, in the ECO round of 5fddaf8 with the
SLVT swaps (``runs/slew_swaps.rst``). That round routed 864 nets, stopped
once on DRT-1231 at a scan enable pin in link 3's region, and its second
router session was at 336 violations after eleven rounds when it was
stopped. The flow leaves the buffers out (72482b9), so the abstract's miss
at FF stands.
