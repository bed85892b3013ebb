Early sign-off of the first constraints
=======================================

The first ``signoff run --early`` was made on a database placed from the RTL
as it stood before the allocator, mask table and queues were written (those
three were empty modules), with the flow's own scripts and a configuration
that held only the locked limits, the two modes and the macro models. It
judged the constraints of both modes against that netlist.

Two faults showed::

    FAIL  exceptions   2 of 3 items passed, 70 s
            fail paths: 1 of 25 exceptions match no path in any mode: set_max_delay at constraints/mfe_func.sdc:82
    FAIL  sdc          13 of 21 items passed, 73 s
            fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 12 more: no [[timing.port]] gives input_ns ...
            fail driver/func: clk, eg_credit[0], eg_credit[1] and 340 more: driven by BUFx4_ASAP7_75t_L, and no [[timing.port]] gives its driver
            fail load/func: eg_data[0], eg_data[1000], eg_data[1001] and 2223 more: no [[timing.port]] gives load_ff (the SDC has 4)
            fail input_delay/shift: eg_credit[0], eg_credit[1], eg_credit[2] and 338 more: no [[timing.port]] gives input_ns ...

Cause and fix
-------------

The bound on the ``in_ready`` reset path was written from ``rst_n`` to
``in_ready``. That path runs through the preset arc of the reset
synchronizer's last stage, which neither the flow's timer nor sign-off's
follows, so the exception matched nothing. The bound now starts at the
synchronizer's last stage, at 909 ps including the 610 ps output delay, and
matches the path.

The other failures are port settings that the limits leave to the project:
the driver and load of every port, the scan ports in the functional mode, and
every port in the shift mode. The SDC already held them. The sign-off
configuration needs matching ``[[timing.port]]`` entries (driver
``BUFx4_ASAP7_75t_L`` and 4 fF on every port, 0.468 ns on the scan ports in
``func``, and every port in ``shift``). With those entries in a trial
configuration, the same database gave::

    PASS  constrained  19 of 19 items passed, 63 s
    PASS  exceptions   3 of 3 items passed, 64 s
    PASS  sdc          21 of 21 items passed, 67 s
    SIGNOFF PARTIAL trial (not signed off): 5 passed

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - exceptions
     - 2 of 3
     - 3 of 3
   * - sdc
     - 13 of 21
     - 21 of 21

Not checked here: slack, clocks and crossings, which an early run does not
judge, and the allocator, mask table and queue paths, which that netlist did
not have.

Shift-mode budgets
------------------

The shift mode first gave every port half the 10 ns period. Timing the placed
full design in that mode with the flow's timer then showed two misses::

    eg_valid[0] (output)                 4972.00 5449.61 -477.61 (VIOLATED)
    u_events.u_ring_rst_sync.meta_q$_SDFF_PN0_/D (DFFHQNx1_ASAP7_75t_L)  928.99 5281.65 -4352.65 (VIOLATED)

With ``test_mode`` at 1 the resets bypass their synchronizers, so ``rst_n``
reaches ``eg_valid`` and ``in_ready`` without a register, and half a period on
each side leaves nothing for that path. Every port in ``shift`` now gets a
quarter period (2.5 ns) each way. The second miss was the ring-to-core bound
starting at the clock ``ring_clk``, which in this mode also takes in the timed
input ``ring_rst_n`` through the bypass. The crossing bounds now start at the
registers of the source clock, in both modes. After both changes the shift
mode reads a worst slack of +782 ps on the same database.
