ECO round on the routed layout
==============================

The ECO stage (``flow/eco.tcl``) was run on the routed database of the
first full sign-off (*First full sign-off of the routed block*), in a build
folder of its own, with the command that ``make eco`` uses and 8 threads.
That database predates the packed allocator array, so its netlist is older
than the one built now. The script finds every object by query.

What was seen
-------------

The first run of the stage read slack far from sign-off's and then stopped
before any repair::

    eco, routed: slow, setup WNS 111.5 ps TNS 0.0 ps, hold WNS -63.2 ps TNS -12490.5 ps
    eco, routed: fast, setup WNS 193.7 ps TNS 0.0 ps, hold WNS -39.0 ps TNS -11402.3 ps
    Signal 11 received
     2# sta::CheckFanouts::check(sta::Net const*, unsigned long, bool, ...) in /usr/local/bin/openroad.bin

Sign-off had measured -28.9 ps of setup at SS, and -34.8 ps (SS) and
-52.8 ps (FF) of hold on the same layout.

Causes
------

``extract_parasitics`` fills the database's RC network but does not annotate
the timer, so the stage timed every net without wires. The figures printed
after the extraction alone are the ones above, digit for digit. Once the
extraction is written as SPEF and read back with ``read_spef -corner`` for
``slow`` and for ``fast``, the stage reads exactly sign-off's figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off
     - ECO stage
   * - Setup WNS, SS (ps)
     - -28.9
     - -28.9
   * - Setup WNS, FF (ps)
     - +105.2
     - +105.2
   * - Hold WNS, SS (ps)
     - -34.8
     - -34.8
   * - Hold WNS, FF (ps)
     - -52.8
     - -52.8
   * - Slew misses, SS
     - 925
     - 925

The crash is the fanout count (``sta::max_fanout_violation_count``). A
session that only reads the routed database with both corners prints the
slew and capacitance counts and then crashes in ``CheckFanouts::check`` on
the fanout count, with no parasitics at all. The constraints and the Liberty
files set no fanout limit, so the stage does not count fanout.

``extract_parasitics`` also rewrites every signal wire in the order of its
RC tree and drops the router's patches. A DEF written after the extraction
held 2,602 ``RECT`` patches against 93,402 before, and its nets section had
a quarter of the lines. A database written after an extraction would lose
those patches also on nets that the ECO never touched.

Fix
---

The stage now extracts in a small procedure that keeps each signal wire as
its net's global wire during the extraction, writes the SPEF, puts the
wires back, marks them unordered for the next extraction and reads the SPEF
at both corners. A DEF written after that was byte for byte the one written
before it, and a second extraction gave the same SPEF. The timing summary
prints setup and hold at both corners and the slew and capacitance counts,
without the fanout count.

The round then repairs slew and capacitance, setup and hold (with
``scan_en`` freed) with the approved cells, and repairs the reset pins'
removal with ``flow/reset_hold.tcl``, as the global route stage does. Every
cell that kept its master and place is LOCKED during ``detailed_placement``
and PLACED again after it, so that only new and resized cells move. The
wires are taken off every net whose pins changed or that reaches a cell that
was added, resized or moved, and those nets are routed again incrementally.

The router stopped with DRT-1231 after 16 minutes, on a pin of a net that
the round had not touched::

    [ERROR DRT-1231] Pin g_egress\[4\].u_egress.data_q\[23\]$_DFF_P_/SE does not have access point

The net is ``net6316``, which has 27 pins. The Tcl
error carries only the message number, so the stage reads the pins from the
router's log (``tee -variable``), takes the wires off their nets and runs
the router again, up to three times::

    eco: DRT-1231 on g_egress\[4\].u_egress.data_q\[23\]$_DFF_P_/SE, taking the wires off net6316

Results
-------

The repair, on the extracted wires of both corners, read::

    [INFO RSZ-0034] Found 716 slew violations.
    [INFO RSZ-0038] Inserted 169 buffers in 457 nets.
    [INFO RSZ-0094] Found 62 endpoints with setup violations.
    [INFO RSZ-0051] Resized 7 instances: 4 up, 0 up match, 0 down, 3 VT
    [INFO RSZ-0046] Found 527 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 751 hold buffers.
    [INFO RSZ-0032] Inserted 4 hold buffers.
    eco: 924 cells added, 329 resized, 108 moved, 0 removed
    eco: 2350 nets to route again

Setup ended at +2.9 ps and hold at +3.0 ps on the repair's own figures,
in which the new nets are timed without wires (EST-0027). The reset repair
took the removal of the two reset synchronizers from -10.7 ps
(``u_core_reset.sync_q``) to +1.7 ps. The
legalization moved no cell more than 22.1 um, and check_placement passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed, extracted
     - After the round
   * - Setup WNS / TNS, SS (ps)
     - -28.9 / -573.4
     - not measured
   * - Setup WNS / TNS, FF (ps)
     - +105.2 / 0
     - not measured
   * - Hold WNS / TNS, SS (ps)
     - -34.8 / -42.2
     - not measured
   * - Hold WNS / TNS, FF (ps)
     - -52.8 / -1,992.7
     - not measured
   * - Slew misses (over 320 ps)
     - 925
     - not measured
   * - Cells added / resized
     - 0 / 0
     - 924 / 329
   * - Router markers
     - 0
     - 14,637 after round 0, 6,841 after round 1, then a second DRT-1231

The detailed route is what decides the time. With the pins' nets taken off,
the router again computed access for all 58,420 instances (7 to 8 minutes on
8 threads), assigned tracks to about 404,000 guide wires and then worked the
whole die in its first round (about 9 minutes, 14,637 violations). The
second round took about 8 minutes and left 6,841. The
router therefore redoes most of the full route's work, whose first rounds
took two thirds of its 67 minutes (*Detailed route and the first GDS*). The
session peaked at 13.6 GB.

In the third round the router stopped again with DRT-1231, on another scan
enable pin of an egress flop that the round had not touched::

    [ERROR DRT-1231] Pin g_egress\[3\].u_egress.data_q\[57\]$_DFF_P_/SE does not have access point
    eco: DRT-1231 on g_egress\[3\].u_egress.data_q\[57\]$_DFF_P_/SE, taking the wires off net6330

The router then started again from round 0, with pin access, for the third
and last attempt that the stage allows. No database was written by the time this record
was closed, and the extraction after the round has not run.

Notes
-----

- The first complete attempt added 1,272 cells, not 924: the reset repair in
  ``flow/reset_hold.tcl`` still had a margin of 5 ps then, so it repaired
  every hold path within 5 ps (349 endpoints, 352 buffers). With its margin
  at 0, as now, the later attempts found only the 2 reset pins.
- The first DRT-1231 handler looked the pin up with the backslashes of its
  name removed, which found nothing. The database keeps the escaped name.

Changes after these attempts
----------------------------

Two changes were made to the stage after the attempts above and have not
been run on this database:

- The constraints are read again after each extraction, because sign-off
  reads the SPEF before the constraints, and the ports' reference register
  is chosen at the mean clock arrival when they are read.
- The wires also come off every net of a cell in the same rows within
  0.5 um of a new or moved cell, ahead of the first route, so that a
  neighbour's pin has its access computed again. On this database, with
  every hundredth cell marked as moved (571 cells), that took 4,467 more
  nets.

What was not checked
--------------------

The slack, slew misses and router markers after the round, the final stage,
the GDS and a sign-off run on the ECO database have not been run. The stage
times only the functional constraints, so the shift mode's hold and removal
and the TT corner are left to sign-off. Whether the router needs all of its
30 rounds here, and how long they take, is open. Both DRT-1231 stops were on
SE pins of egress data flops, so taking the wires off such nets ahead of the
first route, or routing every net again from its guides, may avoid the
repeated restarts. Neither was tried.
