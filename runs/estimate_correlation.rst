Global-route estimate against sign-off extraction
=================================================

The global route stage repairs on ``estimate_parasitics -global_routing``,
which times each net from its route guides with the per-layer values that
``set_layer_rc`` gives (the platform's ``setRC.tcl``). ``set_wire_rc
-signal`` is not used by that estimate. On the layout of bafa205 (build
folder ``relB``) the estimate missed sign-off as follows:

.. list-table::
   :header-rows: 1

   * - Figure
     - Global route log
     - Sign-off of ``10_route.odb`` (``relB0``)
   * - Setup WNS, SS
     - +5.4 ps
     - -12.5 ps (``u_core_reset.sync_q`` to ``eg_valid[1]``)
   * - Hold WNS, FF
     - -16.6 ps
     - -21.7 ps (``in_data[127]`` to ``u_ingress.beat_data_q[127]``)
   * - Hold WNS, SS
     - -6.0 ps
     - -14.5 ps (``scan_in[9]`` to ``g_bank[1].u_bank.read_data_q[40]``)
   * - Slew misses, SS
     - 120
     - 1688 (``u_xbar.g9732/A2``, 567 ps against 320 ps)

Note that the setup figure of the sign-off timing report (``setup.rpt``) is
-12.5 ps.

What was run
------------

Every run used 4 threads and the flow's load sequence (both corners, the
approved list, ``setRC.tcl``, ``set_wire_rc -clock -layer M5``, propagated
clocks, constraints read again after the estimate), with ``FLOW_CELLS`` of
``relB`` and ``MAX_SIGNAL_LAYER=M7``. The scripts and outputs are in
``/var/cache/kabale-mfe/h4``.

- ``9_global_route.odb`` with ``estimate_parasitics -global_routing`` (the
  stored guides were enough, so no route was run again). It repeats the
  stage log exactly: +5.4 ps, -16.6 ps FF, -6.0 ps SS, 120 slew misses.
  The estimate was written with ``-spef_file``.
- ``10_route.odb`` with the sign-off ``SS.spef`` of ``relB0`` read at both
  corners. It gives setup -12.5 ps, hold -22.3 ps FF and -14.0 ps SS, and
  1688 slew misses, within 0.6 ps of sign-off.
- Net by net, the routed DEF of ``relB0`` (wire length per layer and via
  count) against both SPEF files, for the 30,288 routed signal nets and
  the 1044 clock nets. The extraction's per-layer values were fitted by
  least squares over the nets longer than 30 um.

Estimate against extraction
---------------------------

Capacitance and resistance are per um of routed wire (fF/um, ohm/um). The
ratio is extraction over estimate.

.. list-table::
   :header-rows: 1

   * - Nets
     - Count
     - Mean length (um)
     - C estimate
     - C extraction
     - C ratio
     - R ratio
   * - Signal, 1 to 10 um
     - 17308
     - 4.0
     - 0.211
     - 0.190
     - 0.90
     - 0.84
   * - Signal, 10 to 30 um
     - 7273
     - 16.5
     - 0.177
     - 0.194
     - 1.10
     - 0.96
   * - Signal, 30 to 100 um
     - 4519
     - 63.0
     - 0.176
     - 0.197
     - 1.12
     - 0.96
   * - Signal, 100 to 300 um
     - 1188
     - 137.7
     - 0.175
     - 0.209
     - 1.19
     - 1.02
   * - Crossbar nets over 100 um
     - 835
     - 137.2
     - 0.176
     - 0.221
     - 1.25
     - 1.05
   * - Nets of the sign-off slew misses
     - 366
     - 145.2
     - 0.175
     - 0.222
     - 1.26
     - 1.06
   * - Clock
     - 1044
     - 15.0
     - 0.211
     - 0.182
     - 0.86
     - 0.80

Per layer, the routed signal nets use M3 (25%), M4 (23%), M2 (17%), M5 and
M6 (15% each) and M7 (4%).

.. list-table::
   :header-rows: 1

   * - Layer
     - ``setRC.tcl`` C
     - OpenRCX C (fit)
     - ``setRC.tcl`` R
     - OpenRCX R (fit)
     - Rules file R
   * - M2
     - 0.185
     - 0.216
     - 46.2
     - 29.7
     - 29.7
   * - M3
     - 0.154
     - 0.178
     - 36.3
     - 31.3
     - 31.3
   * - M4
     - 0.189
     - 0.222
     - 20.3
     - 18.0
     - 18.0
   * - M5
     - 0.172
     - 0.186
     - 19.3
     - 19.0
     - 19.0
   * - M6
     - 0.176
     - 0.215
     - 11.9
     - 11.9
     - 11.9
   * - M7
     - 0.147
     - 0.186
     - 12.5
     - 12.5
     - 12.5

The fitted via resistances (17.5, 17.7, 17.7, 12.2, 12.2 and 8.6 ohm for
V1 to V6) equal the sign-off cuts, and the fitted wire resistance equals
the rules file's ``RESOVER`` value on every layer. Coupling is 62% of the
extracted capacitance. At minimum spacing the rules give 0.096 fF/um of
coupling to each M2 neighbour, so a wire between two neighbours has about
0.2 fF/um, against the 0.185 fF/um of ``setRC.tcl``.

Cause
-----

The platform's layer capacitances are 8 to 26% below OpenRCX on every
signal layer, because the crossbar wires run between neighbours on both
sides and coupling dominates. The long crossbar nets, which carry every
slew miss, lose 25% of their capacitance in the estimate. Their
resistance is right, because the high M2 and M3 values of ``setRC.tcl``
happen to make up for the vias that the estimate leaves out. Detours are
not the cause, since resistance per routed um agrees within 6%.

The short nets and the clock nets go the other way. The estimate gives
them 10 to 14% more capacitance and 16 to 20% more resistance than the
extraction. ``set_layer_rc`` applies to clock and signal nets alike, so a
capacitance raised for the long nets also slows the clock leaves and the
short logic nets. The hold misses follow from clock arrival (the capture
clock of ``beat_data_q[127]`` is 4.2 ps later in the extraction, the
reference register 2.4 ps) and not from the long nets.

Corrected settings tried
------------------------

Each row is ``9_global_route.odb`` timed again with the layer values
sourced after ``setRC.tcl``.

.. list-table::
   :header-rows: 1

   * - Layer values
     - Setup SS
     - Hold FF
     - Hold SS
     - Slew misses
   * - ``setRC.tcl`` (flow)
     - +5.4 ps
     - -16.6 ps
     - -6.0 ps
     - 120
   * - Fitted C and R of the table above
     - -29.1 ps
     - -12.4 ps
     - -0.1 ps
     - 507
   * - Fitted C plus 10%, ``setRC.tcl`` R
     - -67.9 ps
     - -10.8 ps
     - +2.8 ps
     - 1666
   * - Sign-off
     - -12.5 ps
     - -21.7 ps
     - -14.5 ps
     - 1688

No single set of layer values predicts all four figures. The capacitance
that predicts the slew misses (1666 against 1688) makes setup 55 ps too
pessimistic on the short nets of the allocation loop
(``g_link[4].u_queue.head_addr_q[0]`` to ``u_mask_table.mask_q[240]``),
and every raised set moves hold away from sign-off. A run with
``set_layer_rc -capacitance`` and no ``-resistance`` was discarded,
because the command then sets the layer's resistance to zero.

The flow therefore keeps ``setRC.tcl`` for timing and covers the residual
with margins. At the pins of the 1688 sign-off misses the extraction gives
a mean slew of 356 ps, the fitted estimate 305 ps, so the slew margin is
20%. The long nets lose up to 26% of their capacitance, so the capacitance
margin is 25%. Setup misses sign-off by 17.9 ps and hold by 5.7 ps (FF)
and 8.5 ps (SS), so the stage repairs with 20 ps of setup and 10 ps of
hold margin. These margins were not run through the stage.

Hold at the ingress ports
-------------------------

In the stage log the last hold repair found the ingress paths and then
inserted nothing::

  [INFO RSZ-0046] Found 24 endpoints with hold violations.
          0 |       0 |       0 |            0 |    +0.0% | -16.209 | -121.861 | u_ingress.beat_data_q[66]$_DFF_P_/D
      final |       0 |       0 |            0 |    +0.0% |  -1.439 |  -1.439 | g_egress[1].u_egress.data_q[104]$_DFF_P_/SI
  [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Its final line gives -1.4 ps at another endpoint with no cell changed,
while the report after the next estimate gives -16.6 ps again. The repair
therefore saw these paths as met. None of the input buffers from ``buffer_ports`` is
``dont_touch``, the setup slack at ``beat_data_q[127]/D`` is 148.5 ps at
SS, and the design is at 51% utilization, so none of them blocks it.

In a new session on the written ``9_global_route.odb`` the stage's own
command (``repair_timing -hold -hold_margin 2`` with ``scan_en`` freed)
found 10 endpoints and repaired them with 12 buffers, both with and
without the stage's setup repair and reset repair ahead of it:

.. list-table::
   :header-rows: 1

   * - 9_global_route.odb
     - Setup SS
     - Hold FF
     - Hold SS
     - Cells added
   * - As written
     - +5.4 ps
     - -16.6 ps
     - -6.0 ps
     - 0
   * - Hold margin 2 ps, new session
     - +5.4 ps
     - +2.1 ps
     - +3.2 ps
     - 12
   * - Then hold margin 10 ps
     - +5.4 ps
     - +10.0 ps
     - +17.2 ps
     - 853 (841 more, 0.4% area)

The stage's session state that hides the paths was not found, because the
stage itself (905 s) was not run again. Re-reading the constraints before
the repair does not help in the stage, because its last repair already
did. The fix is to repair hold once more in a new session on the written
database, with the margin above.
