Timing abstract against flat timing
===================================

The timing abstract of mfe (``views/mfe_SS.lib``, ``mfe_TT.lib`` and
``mfe_FF.lib``) is written by ``write_timing_model`` in ``make views``, one
OpenROAD session a corner, from the functional constraints without their
input drivers and with the corner's own extracted SPEF. ``make check-abstract``
times the routed netlist with the same SPEF at each corner and compares every
port's setup, hold and clock-to-output figure with the abstract's arc. A
figure passes within 1% or 2 ps.

The run below used the routed layout of commit bafa205 (clean run, its
``final.odb`` and ``final.v``), with the views and the check written to a
build folder of their own and the constraints of bafa205.

Results
-------

======  =====  ======  ========  ===========================================
Corner  Ports  Arcs    Failures  Worst difference
======  =====  ======  ========  ===========================================
SS      2579   5858    68        27.00 ps, ``eg_data[172]`` clock to output
TT      2579   5858    112       17.07 ps, ``eg_data[172]`` clock to output
FF      2579   5858    117       12.19 ps, ``eg_data[172]`` clock to output
======  =====  ======  ========  ===========================================

Every failure is a clock-to-output arc, and the flat figure is the later one.
At SS, 40 outputs fail: ``eg_data[166]``, ``eg_data[172]``, ``eg_data[207]``
and ``eg_tag[11]`` by 22 to 27 ps, and 33 of the 48 ``ring_out_data`` bits,
``ring_out_valid``, ``scan_out[9]`` and ``scan_out[15]`` by about 4 to 6 ps::

  check_abstract: FAIL eg_data[172] output fall from clk: flat 516.60 ps, abstract 489.60 ps
  check_abstract: FAIL ring_out_valid output rise from ring_clk: flat 374.67 ps, abstract 369.48 ps
  check_abstract: SS, 2579 ports, 5858 arcs compared, worst difference 27.00 ps ({eg_data[172]} clk output fall: flat 516.60, abstract 489.60)

At TT and FF the same outputs fail, and also ``eg_valid``, all 48
``ring_out_data`` bits and more ``scan_out`` bits (56 ports at TT, 61 at FF).
No setup or hold arc of an input fails at any corner. The cause of the output differences was not traced. The abstract
reads an output arc at the pin's capacitance plus the load, as OpenSTA does at
the top, so a delay that the flat timing sees past the last driver is not in
it. The abstract is optimistic by these amounts for slice timing, and the
check stays failing until it is fixed.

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
fail on that arc::

  abstract_moved_arc: in_last setup rise -205.29509 -> -195.29509 in .../abstract_bad/mfe_SS.lib
  check_abstract: FAIL in_last setup rise from clk: flat -205.30 ps, abstract -195.30 ps
  check-abstract: the moved arc failed, as it must

Not checked
-----------

Minimum clock-to-output is not compared, because the abstract has no minimum
delay arcs. The scan shift mode has no abstract of its own.
