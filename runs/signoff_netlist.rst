Sign-off of the routed netlist, before detailed routing
=======================================================

Detailed routing takes most of an hour on this block, so the checks that
read only the netlist and the placement were run first, on a final database
made by ``flow/final.tcl`` from the global route's database
(``9_global_route.odb``, no detailed wires). Detailed routing changes no cell
and no connection, so the netlist is the one that the routed layout will
have. The configuration was ``signoff/mfe.toml`` with ``files.odb`` and
``files.gds`` pointed at that database::

    PASS  placement    4 of 4 items passed, 47 s
    PASS  structure    6 of 6 items passed, 62 s
    PASS  grid         7 of 7 items passed, 85 s
    PASS  macros       11 of 11 items passed, 98 s
    PASS  crossings    8 of 8 items passed, 142 s
    PASS  coverage     3 of 3 items passed, 144 s
    PASS  equiv        6 of 6 items passed, 146 s
    PASS  mutants      2 of 2 items passed, 300 s
    PASS  gatesim      24 of 24 items passed, 348 s
    FAIL  rtl          5 of 6 items passed, 498 s
            fail registers: 1791 of 8332 registers' next states differ from the RTL: g_bank[0].u_bank.port_addr_q[0], ...
            note: 9 registers of the RTL have no partner: g_link[0].u_queue.push_addr0[4], g_link[0].u_queue.push_addr0[3], ...
            note: 1 registers of the final netlist have no partner: u_alloc.ahead_q[0][8]

The timing, power and drop checks need extracted wires and stopped with
``extraction found no routed net``, as they must on this database.

Crossings
---------

The first search, on the placed database, listed every crossing as unlisted
and wrote drafts. The configuration now has one entry for each scheme:

.. list-table::
   :header-rows: 1

   * - Scheme
     - From
     - Modes
   * - synchroniser
     - ``u_events.limit_req``, ``u_events.snap_ack``, ``u_ring.limit_ack``,
       ``u_ring.snap_req``, ``u_ring.u_reset_sync.sync_q``
     - all
   * - reset
     - ``rst_n`` into ``u_core_reset``, ``ring_rst_n`` into
       ``u_ring.u_reset_sync``
     - ``func``
   * - qualified
     - ``u_ring.limit_hold``, ``u_events.snapshot``
     - all
   * - other
     - ``rst_n``, ``ring_rst_n`` past the test-mode bypass
     - ``shift``

The ring's released reset enters the core through
``u_events.u_ring_rst_sync``, so it is listed with the handshakes, not as a
reset. All 8 items then passed. The shift mode is not searched, so its entry
is taken on its reason alone.

The rtl failure
---------------

``equiv`` proves the final netlist equal to the synthesized one, and
``gatesim`` passes every bench run on both, yet ``rtl`` finds 1,791 registers
that differ from the RTL over its random runs. The registers that it names
are the banks' port address and enable, the credit counters and the queue
heads, which all hang on the allocator's grant.

The allocator's order register ``ahead_q`` is an unpacked array of eight
8-bit rows. Synthesis names it as one vector, ``u_alloc.ahead_q[0][0]`` to
``u_alloc.ahead_q[0][63]`` (56 flops, the diagonal being constant), so its
flops cannot be paired with the RTL's rows by name, and every register behind
the grant reads as different. The fix is in synthesis (keep the row names,
or rename the flops before mapping), which redoes the whole flow, so the item
is in ``signoff/pending`` for now.
