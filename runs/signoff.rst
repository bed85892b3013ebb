First full sign-off of the routed block
=======================================

The whole run, ``signoff run signoff/mfe.toml --out build/signoff/mfe``, was
started on the first routed GDS (``make final ECO=0``, see
``runs/route.rst``), with both modes and every corner. It took 1,298 s and
ended::

    figures: ... die_area_um2=29042 core_area_um2=27550 cell_area_um2=7520.2 wire_length_um=7.7637e+05 power_mw=86.982 period_ns=0.937 setup_slack_ns=-0.028865 hold_slack_ns=-0.052792 ...
    SIGNOFF FAIL mfe (not signed off): 23 passed; failed: ir, slack, clocks, electrical, record; open: rtl; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff/pending`` then held only the rtl row, so the other failures count
as failed, not open. ``record`` fails because ``runs/signoff.csv`` has no row
yet: a run with ``--record`` is needed once the figures settle. ``sdc``
(21 of 21), ``goals`` (2 of 2) and ``rtl`` (open) ended the run. The lines
below are the tool's own.

Passed
------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    4 of 4 items passed, 86 s
    PASS  design       14 of 14 items passed, 101 s
    PASS  size         2 of 2 items passed, 107 s
    PASS  structure    6 of 6 items passed, 126 s
    PASS  grid         7 of 7 items passed, 139 s
    PASS  bench        16 of 16 items passed, 201 s
    PASS  macros       11 of 11 items passed, 225 s
    PASS  coverage     3 of 3 items passed, 239 s
    PASS  equiv        6 of 6 items passed, 264 s
    PASS  crossings    8 of 8 items passed, 317 s
    PASS  parasitics   3 of 3 items passed, 401 s
    PASS  corners      11 of 11 items passed, 412 s
    N/A   antenna      the kit has no antenna rules

Later in the same run::

    PASS  gatesim      24 of 24 items passed, 643 s
    PASS  lvs          7 of 7 items passed, 706 s
    PASS  power        4 of 4 items passed, 882 s
            note: activity is counted from 77 to 4574 ns of the run's 4737.01
    PASS  routing      6 of 6 items passed, 1004 s
    PASS  mutants      2 of 2 items passed, 1173 s
    PASS  drc          3 of 3 items passed, 1224 s
            note: the deck ran on 62 of the die's 308 windows; --seed draws others
            note: 32107 markers lie in 16 rules that stock blocks break too, and are not judged

IR drop
-------

::

    FAIL  ir           0 of 2 items passed, 1171 s
            fail drop/VDD: 10.062 % (at most 3), 70.4 mV at g_link[6].u_queue.u_sram.u_macro (123.579, 46.512)
            fail drop/VSS: 6.1261 % (at most 3), 42.9 mV at g_link[6].u_queue.u_sram.u_macro (123.579, 46.512)
            note: static, with ideal supplies: VDD at the 15 points of power.sources; VSS at the 15 points of power.sources

The worst point of both rails is a queue macro in the centre column, between
the M9 feed points at y = 22.16 and 62.16 um. Each queue macro reaches the
grid only through the 0.12 um M5 straps of the macro grid on its M4 pins, so
the first thing to try is wider M5 straps (or M5 pairs at a finer pitch) over
the queue macros, with M6 and M7 straps landing directly above them. Not done
in this run.

Slack
-----

::

    FAIL  slack        35 of 45 items passed, 415 s
      fail output_setup/func/SS: -0.002733 ns, u_core_reset.sync_q$_DFF_PN0_/QN to in_ready; 1 of 2226 endpoints miss
      fail setup/func/SS: -0.028865 ns, g_link[6].u_credit.credit_ok_q$_SDFF_PN0_/QN to g_link[7].u_queue.head_addr_q[4]$_DFFE_PP_/D; 67 of 17906 endpoints miss, by 0.5707 ns in all
      fail hold/func/SS: -0.034762 ns, g_egress[0].u_egress.tag_q[8]$_DFF_P_/QN to g_egress[1].u_egress.tag_q[7]$_DFF_P_/SI; 8 of 17903 endpoints miss
      fail hold/func/FF: -0.052792 ns, g_link[0].u_queue.read_ptr_q[5]$_SDFFE_PN0P_/QN to g_egress[1].u_egress.tag_q[9]$_DFF_P_/SI; 221 of 17903 endpoints miss, by 2.066 ns in all
      fail removal/shift/SS: -0.009512 ns, rst_n to u_core_reset.sync_q$_DFF_PN0_/RESETN; 2 of 4 endpoints miss
      fail hold/shift/FF: -0.052792 ns, (the same path as in func); 221 of 17903 endpoints miss

The TT corner adds hold misses of the same paths (49 endpoints, worst
-46.4 ps) in both modes, and removal of -0.4 ps in the shift mode.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - func, SS
     - -28.9 (67 endpoints), port -2.7
     - -34.8 (8 endpoints)
   * - func, FF
     - +105.2
     - -52.8 (221 endpoints)
   * - shift, SS
     - +7,338
     - -34.8 (9 endpoints), removal -9.5
   * - shift, FF
     - +7,368
     - -52.8 (221 endpoints)

The worst hold path at FF shows the cause. The capturing flop sits behind
the clock gate of egress link 1, whose last tree stage is a BUFx8 fed over a
long branch::

    9   56.0739    0.0118    0.0206    0.1857 ^ clkbuf_2_0__f_g_egress[1].u_egress.beat_clk/Y (BUFx12_ASAP7_75t_L)
    6    7.9917    0.0189    0.1286    0.3143 ^ clkbuf_leaf_3_g_egress[1].u_egress.beat_clk/Y (BUFx8_ASAP7_75t_L)

The 129 ps on that stage is mostly the routed wire to the leaf buffer (56 fF
on the net before it), which the placed estimates did not show. The launching
flop is on the ungated tree at 189 ps, the capturing one at 315 ps, and the
six hold buffers of the tree stage (57 ps) no longer cover the difference.
The hold misses are the shift paths into the egress tags, where the chains
cross from one link's gated branch into another's.

The setup misses at SS are the allocation loop (credit flop of one link to
the head of another), 29 ps short, and the bounded ``in_ready`` reset path,
2.7 ps short.

Clocks
------

::

    FAIL  clocks       13 of 16 items passed, 1267 s
            fail port_skew/func/SS/clk: 0.075862 ns (at most 0.04685), g_egress[1].u_egress.tag_q[8]$_DFF_P_/CLK at 0.4445, mean 0.3687; 16 of 2547 port registers over
            fail port_skew/func/FF/clk: 0.07841 ns (at most 0.04685), g_egress[1].u_egress.tag_q[8]$_DFF_P_/CLK at 0.2968, mean 0.2184; 38 of 2547 port registers over
    PASS  constrained  19 of 19 items passed, 1268 s
    PASS  exceptions   3 of 3 items passed, 1268 s

The registers over the port skew limit are the egress tags of link 1, on the
same late gated branch as the worst hold paths. Rebuilding that branch's tree
(or balancing it by hand with a buffer less on its long stage) serves both.

Electrical
----------

::

    FAIL  electrical   6 of 13 items passed, 404 s
      fail slew/func/SS: 925 pins over; worst u_xbar.g2573/A 0.529 ns (at most 0.32), g_egress[7].u_egress.g161/Y 0.514 ns (at most 0.32)
      fail slew/func/FF: 67 pins over; worst u_xbar.g11749/A 0.3862 ns (at most 0.32)
      fail port_buffers: 170 ports meet logic with no buffer or pad between: in_data[112], in_data[130], ... and 165 more

The slew misses are signal nets whose routed length the placed estimates
understated (the global route stage already counted 386 at its estimates and
left them to the ECO round). The port buffers were never inserted: the flow
has no ``buffer_ports`` step, and 170 inputs drive logic straight from the
pin.

What was done and what is open
------------------------------

The ECO round (``make eco``) was started on the routed database at once. On
its own extraction it read::

    eco, routed: slow, setup WNS 111.5 ps TNS 0.0 ps, hold WNS -63.2 ps TNS -12490.5 ps
    eco, routed: fast, setup WNS 193.7 ps TNS 0.0 ps, hold WNS -39.0 ps TNS -11402.3 ps

and then stopped on a crash in OpenSTA, before any repair::

    Signal 11 received
     2# sta::CheckFanouts::check(sta::Net const*, unsigned long, bool, ...) in /usr/local/bin/openroad.bin

The crash is in the fanout count of the timing summary that the earlier
stages share (``flow/report.tcl``), on the extracted database, where neither
Liberty nor the constraints limit fanout. ``flow/eco.tcl`` now prints its own
summary of slack and slew only. The round has not been run again, so the
final database is still the unrepaired routed one.

The ECO's setup figure does not match sign-off's (-28.9 ps at SS), and its
hold is worse at SS than at FF where sign-off's is the other way round, so
the ECO session's timing setup must be compared path by path with sign-off's
before its repair is trusted. Every failing item is listed in
``signoff/pending`` with its figure.
