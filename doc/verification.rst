Verification
============

The block is verified at its ports against :doc:`interface`. The
self-checking testbench ``tb/mfe_tb.sv`` drives ingress and the ring, models
each link's receiver with its credits, and keeps a scoreboard per link that
fails on any copy lost, duplicated or reordered, and on a wrong tag,
``eg_last`` or data. The expected deliveries come from the reference model
``model/mfe_ref.py``, which writes the stimulus and expected files in
``tests/cases`` (``make cases`` regenerates them and fails if they differ).
Every run has a watchdog and ends with ``BENCH PASS``.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
   * - ``test=workload``
     - idle latency, then 4,800 beats with no gaps under random, all-eight,
       single and alternating masks; prints ``FIGURE beats_per_cycle`` and
       ``FIGURE latency_cycles``, and gives the activity for power
   * - ``test=core_reset``
     - core reset in mid-traffic with a beat offered, between two beats, with
       receivers holding beats, during counter reads and with a snapshot
       pending
   * - ``test=ring``
     - frames for other nodes, upstream responses, register access, reserved
       opcodes, snapshots with ``BUSY``, ring reset in mid-traffic, during the
       limit load and with a snapshot pending
   * - ``test=errors``
     - misframing, zero masks, returns beyond the limit, full line buffer,
       full queue and recovery, limits 0 and 255
   * - ``test=merge``
     - links 0, 9 ... 63 beats behind, then throughput with credits flowing
   * - ``test=multicast``
     - exact per-reply delay of 5, all-eight masks at full rate, a low limit
   * - ``test=random``, seeds 1 and 2
     - random masks, gaps, limits, delays, holds, resets and ring traffic
   * - ``test=model_bypass``, ``model_resets``, ``model_ring_reset``
     - the counterexamples of the protocol models (:doc:`model_check`)
   * - ``test=lines``
     - every line of both bank pairs in use in turn, with the fallback to the
       other pair

``make bench`` runs them with the project's SRAM and clock-gate models. All
twelve take about 4 s together.

Coverage and mutants
--------------------

The sign-off command measures coverage and draws mutants. In the run of
commit aa07f83 the runs reached 100% of lines and every branch but one. That
branch is the ``test_mode`` bypass of ``mfe_reset_sync``, which is excluded in
``signoff/mfe.toml`` because ``test_mode`` is 1 only in scan shift.

29 of 30 mutants over all modules and 19 of 20 in control logic were caught.
Two survive, and neither changes any port in any cycle, so no test at the
ports can catch them:

- ``mfe_alloc.sv``, ``win[3]`` stuck at 1 in ``bank_read``: bank 1 does an
  extra read whenever link 3's head points at it. The read address still
  comes from the real winner, a write still takes the port first, and the
  extra data lands in the read-data flops after the real data has been used.
  Only power changes.
- ``mfe_bank.sv``, bank 0's ``read_sampled_q`` stuck at 1: this flop only
  enables the read-data clock gate, so the flops load every cycle instead of
  only after a read. Every read is still captured at the same edge.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Target
     - Bad input that must fail
   * - ``make check-cells``, ``check-cells-final``
     - approved cells only, SLVT share at most 28%
     - ``tests/cases/banned_cell.v``
   * - ``make check-floorplan``, ``check-floorplan-final``
     - utilization, aspect, keep-outs, pin sides and layers, macro
       orientation, chains, routing layers
     - a bank turned to R90 (``tests/cases/rotate_macro.tcl``)
   * - ``make check-size``
     - placed standard cells within 10% of 48,000
     - the unplaced floorplan database
   * - ``make scan-sim``
     - a pattern through all 16 chains in shift mode on the netlist
     - two scan inputs of chain 3 swapped
   * - ``make xcheck``
     - no control output unknown after reset, four-state (Icarus)
     - ``eg_valid`` forced unknown in a copy of the RTL
   * - ``make model``
     - the Murphi models find nothing
     - ``make model-bad`` plants eleven bugs

The scan shift simulation passed on the placed and on the routed netlist. The
size check fails on the routed layout (54,199 cells, see
``signoff/pending``).
