Clock tree and the macro lead
=============================

``make cts`` builds the tree on the placed database of
``runs/place_4_banks.rst`` (49,141 instances, WNS -1.3 ps at SS with ideal
clocks), hangs the macros on it, reads the constraints again on the built
tree and repairs setup and hold at SS and FF together. Every figure below is
from the stage's log, ``build/flow/logs/8_cts.log``.

Macro clock pins
----------------

The first version connected each macro's clock pin straight to the tree net
whose arrival, plus 0.3 ps for each um of distance, came nearest the target
of 60 ps ahead of the macro's write-stage flops. The nets that it picked lay
up to 130 um away, and several macros shared one net, so the leads came out
far from the target::

    cts: g_link\[3\].u_queue.u_sram.u_macro clocked at 426.7 ps, drivers at 353.3 ps, lead -73.3 ps
    cts: g_link\[4\].u_queue.u_sram.u_macro clocked at 329.4 ps, drivers at 379.7 ps, lead 50.3 ps
    cts: g_link\[7\].u_queue.u_sram.u_macro clocked at 444.5 ps, drivers at 349.7 ps, lead -94.7 ps

A macro's clock pin is a large load at the end of a long branch, so the
branch delay swamped the tree's own steps. Each macro now gets a BUFx4 of its
own 2 um in front of its clock pin, fed only from tree nets within 60 um. The
buffer's delay is guessed at 25 ps for the first pick and then measured, and
the feeding net is picked again with the measured figure. The leads are now
all within 12 ps of the target:

.. list-table::
   :header-rows: 1

   * - Macros
     - Fed from
     - Lead over the write-stage flops (ps)
   * - banks 0 and 1
     - ``delaynet_10_clk`` (201.8 ps)
     - 60.5, 59.1
   * - banks 2 and 3
     - ``clknet_1_1_0_clk_regs`` (230.9 ps)
     - 54.8, 55.0
   * - queues 0 to 7
     - four nets at 192.8 to 201.8 ps
     - 57.9 to 71.8

The write-stage flops sit behind the banks' write gates, so their clock
arrives 330 to 370 ps after the port, about 30 ps after the ungated
registers.

Repair
------

Once the constraints were read again with ``::clock_tree_built``, the tree
left both corners short, and repair closed them::

    cts, before repair: slow, setup WNS -39.3 ps TNS -3331.6 ps, hold WNS -56.4 ps TNS -16263.3 ps
    cts, before repair: fast, setup WNS 117.0 ps TNS 0.0 ps, hold WNS -55.3 ps TNS -24314.4 ps
    [INFO RSZ-0046] Found 3250 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 5597 hold buffers.
    cts: slow, setup WNS 6.9 ps TNS 0.0 ps, hold WNS 8.5 ps TNS 0.0 ps
    cts: fast, setup WNS 118.4 ps TNS 0.0 ps, hold WNS 2.7 ps TNS 0.0 ps

No hold buffer drives a macro pin, so the lead covers the macros' 50 ps. The
5,597 hold buffers end on 1,924 scan inputs (SI) and 457 data inputs (D) of
flops, the rest of their loads being other hold buffers and logic, so most of
them serve the shift paths. The
shift paths from an ungated flop to one behind a clock gate see the gate's
extra 30 ps or so as skew. The stage took 400 s and left 56,820 instances
(53,871 without taps, end caps and macros) at 52% utilization (14,191 um2
with the macros).

Scan enable
-----------

The stage also showed 8,564 slew misses, all on the SE pins: the stitching
stage ties every scan flop's SE to ``scan_en`` with no buffer (72 ns of slew),
and the case analysis of the functional constraints hides the net from
repair. The global route stage now frees ``scan_en`` for one
``repair_design`` before routing, which inserted 328 buffers in 242 nets.

Not checked here: the clock slew and port skew limits of sign-off, which the
full run reads on the extracted layout.
