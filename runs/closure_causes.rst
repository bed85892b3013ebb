Reset synchronizers, late slew, port-register clocks and output wires
======================================================================

These changes come from the sign-off of the routed layout of 9276b9f before
its ECO round (``runs/route_clock_tree.rst``) and from sessions on that run's
databases. Each was judged on those databases or at the clock tree and global
route of the clean-checkout run of 43385c2 (build folder
``/var/cache/kabale-mfe/relF``, started at cf88192 and moved to 43385c2
before its clock tree stage, with the same inputs up to that stage). The
routed figures of that run are in ``runs/signoff_closure.rst``.

Reset crossing
--------------

The crossings check failed because ``u_core_reset.meta_q`` fed the nine
copies of the synchronizer's last stage as well as ``u_core_reset.sync_q``.
The ingress and each egress link now have a two-stage synchronizer of their
own (``u_reset_sync``), so each first stage feeds exactly one flop. The change
is listed under the freeze in ``doc/plan.rst``. On the new sources the groups
lock, design, bench, coverage and mutants passed, as did ``make xcheck`` and
``make xcheck-bad``.

Slew on the crossbar
--------------------

At the end of the global route stage of 9276b9f, 74 pins were still over
320 ps on the stage's own estimate, and 449 after extraction. They are the
select nets of the crossbar, left unbuffered from placement on, for example::

    u_xbar.g984/Y BUFx2  fanout 9  131 x 2 um  pin slew 532 ps (global route), 643 ps (extracted)
    u_xbar.g983/Y BUFx2  fanout 9  123 x 2 um  pin slew 430 ps (global route), 519 ps (extracted)

The stage repaired slew once, before its timing repairs and legalizations,
and never after them. A repair in a new session on that database found 80
violations and met them all with 114 buffers. The same repair with a
maximum wire length of 100 um inserted 926 buffers on 782 long wires, and was
not taken. The stage now repairs slew once more at its end. On 43385c2 that
repair met 77 violations with 123 buffers.

Port-register clocks
--------------------

Sign-off put ``u_ingress.beat_tag_q[8]`` 48.6 ps after the mean clock
arrival at SS (limit 46.85 ps). It was alone on its leaf, 30.9 ps after the
mean on the placed wires (339.8 against 308.9 ps), and its group buffer was
hung back because it would have clocked the register 73 ps early. After the
group buffers, each ingress register still more than 15 ps after the mean
now moves to a nearby leaf or group buffer whose registers are clocked near
the mean, latest first. On the placement of 9276b9f that put the register at
317.4 ps (8.5 ps after the mean).

The first clock tree stage of the new netlist (860343d) gave 33 groups
within 10 ps of the mean a buffer, 20 of them on one tree net. The load on
that net delayed its other leaves, and at least 26 ingress registers there
stayed 22 to 23 ps after the mean with no leaf in reach. From 43385c2 a group gets a
buffer only when it is more than 10 ps late, and a tree net feeds at most two
such buffers. In that run 6 groups (15 registers) were given buffers and 5
registers moved, all to between 289.9 and 305.0 ps against a mean of
315.1 ps.

Output wires in the timing abstract
-----------------------------------

``make check-abstract`` on the views of 9276b9f failed at SS on 65 arcs,
62 of them at ``ring_out_data``::

    check_abstract: SS, 2579 ports, 5858 arcs compared, worst difference 10.20 ps ({ring_out_data[27]} ring_clk output fall: flat 404.21, abstract 394.01)

``ring_out_data[27]`` leaves ``u_ring.g1531`` (INVx2 at 173.2, 89.6 um) for
its pin at 0.04, 72.1 um, and the abstract gives the pin 44.05 fF. The
timing model lumps the port's net into the pin's capacitance and leaves out
its resistance, so a long output wire reads early. 48 ``ring_out_data``
ports were driven from over 100 um and ``eg_valid`` from 30 to 165 um.
``ring_out_valid``, ``ring_out_data`` and ``eg_valid`` now get an output
buffer at the pin, as ``in_ready`` and ``scan_out`` do.

Router marker cluster
---------------------

The last router marker of bafa205 (M3, ``_04087_`` to VDD at 170.0, 127.7 um)
and of 9276b9f (M2, ``_04023_`` to ``_04078_`` at 169.63, 126.16 um) both
lay in the bottom rows of link 6's region, inside an array of abutted INVx1
cells between the data flops' QN pins and the ``eg_data`` pins. Every INVx1
now keeps one free site on each side in every legalization.

Margins
-------

The global route stage repairs setup to 30 ps (was 20), because 9276b9f
lost 27.6 ps from that stage to extraction. The detailed route stage repairs
hold to 15 ps (was 10), because 9276b9f still missed hold by 1.2 ps at SS
after a 10 ps repair. At 15 ps the stage inserted 1,026 hold buffers, against
12 at 10 ps on 9276b9f.

.. list-table:: End of the global route stage, SS and FF
   :header-rows: 1

   * - Figure
     - 9276b9f
     - 43385c2
   * - Setup WNS at SS
     - +20.1 ps
     - +30.2 ps
   * - Hold WNS at FF
     - -12.0 ps
     - +0.8 ps
   * - Pins over the slew limit (estimate)
     - 74
     - 13
   * - Instances, taps included
     - 53,510
     - 53,929
   * - Global route wire length
     - 747,492 um
     - 756,278 um
   * - Hold buffers in the detailed route stage
     - 12
     - 1,026
