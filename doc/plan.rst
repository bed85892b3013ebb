Kabale-MFE plan
===============

Kabale-MFE is the multicast reply fan-out engine of one GPU L2 slice. It takes
64-byte replies as two 256-bit beats on one valid/ready port, writes each reply
once into a banked reply buffer, and sends a copy to every graphics processing
cluster named in the reply's 8-bit destination mask, over eight credit-based
egress links. The die carries 80 slices, so 80 engines sit on one register
ring. The block is one flat level, ``mfe``, built on ASAP7 with the approved
cell list at 1.067 GHz. What is visible at the ports and registers is specified
in :doc:`interface`. This page gives the structure, the clocking and the
derivation of the main sizes and margins.

Data flow
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
     - Storage
   * - ``mfe_ingress``
     - capture flops at the south pins, framing, the ``in_ready`` flop
     - about 290 flops
   * - ``mfe_line_alloc``
     - free bitmap, next-line register, free count
     - one bit per line
   * - ``mfe_mask_table``
     - pending mask per line, set on allocation, cleared per destination on
       its last beat's grant
     - 8 flops per line
   * - ``mfe_bank``
     - write-stage flops, port control, read-data flops
     - one ``fakeram7_64x256`` per bank
   * - ``mfe_ptr_queue``
     - per-destination queue of {tag, line}, head and next registers, head
       bypass
     - one ``fakeram7_64x21`` per destination
   * - ``mfe_alloc``
     - per-bank pick, multicast grant, head advance
     -
   * - ``mfe_credit``
     - per-link credit counters and limits
     -
   * - ``mfe_xbar``
     - ``NUM_BANKS``-to-8 selection of read data per egress bit
     -
   * - ``mfe_egress``
     - egress flops at the north pins
     -
   * - ``mfe_events``
     - 16 event counters of 32 bits, their snapshot copy, the core side of the
       ring handshakes
     -
   * - ``mfe_ring``
     - ring node on ``ring_clk``, credit-limit registers, the ring side of the
       handshakes
     -

Wrappers keep every macro, clock gate and synchronizer behind one module:
``mfe_sram_64x256``, ``mfe_sram_64x21``, ``mfe_clock_gate`` (an LVT ICG),
``mfe_sync`` and ``mfe_reset_sync``.

Pipeline
--------

Edges are counted from the edge that accepts a reply's first beat.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
     - Work
   * - 0
     - I
     - beat captured at the south pins; the next-line register already names a
       free line
   * - 1
     - P, W
     - mask row written, pointer pushed to each masked queue (straight into an
       empty queue's head), beat registered beside its bank
   * - 2
     - M, A
     - beat written into its bank; grant flops loaded from the allocation cycle
       [1, 2), mask cleared, head advanced, credit taken
   * - 3
     - R
     - bank read from the grant flops
   * - 4
     - D
     - read-data flops at the macro pins
   * - 5
     - E
     - crossbar into the egress flops at the north pins

The uncontended latency is therefore 5 cycles, against the limit of 8. The
second beat follows one cycle later on every link.

The beats rotate through the banks, so that beat ``n`` of the ingress stream
lands in bank ``n mod NUM_BANKS`` whenever a line is free there. With an even
bank count a line is {pair, 6-bit slot}; beat 0 lives in bank ``2p`` and beat 1
in bank ``2p + 1``. With an odd count a line is {base bank, 5-bit slot}, beat
``k`` lives in bank ``(b + k) mod NUM_BANKS`` and the next base prefers
``b + 2``. All 32 x ``NUM_BANKS`` lines are usable.

Each bank has one port. In every cycle the allocator knows which bank the beat
in the capture flops will write two edges later and gives that bank to the
write, so one write and up to ``NUM_BANKS - 1`` reads happen per cycle. A read
serves every destination whose head points at the beat read and that holds a
credit. With the links in step, steady traffic needs one read per cycle.

Links that have fallen behind by different amounts need different beats. Each
bank then serves first the link whose head reply is the oldest, and grants with
it every link whose head is on the same beat. A link ahead waits wherever an
older head needs its bank, so the links behind catch up and join it, after
which one read serves them all again. They do so until the distinct beats still
needed fit into the read ports that the write leaves free. A rotating pick
would keep the gaps: with 4 banks, links 9 beats apart would need 8 reads and a
write per cycle from 4 ports, which holds ingress at 4/9 of a beat per cycle.

The order must follow the age of the heads, not the replies waiting. With masks
that name different links, a link can have fewer replies waiting than a link
ahead of it, and once the queues are nearly full the waiting counts are about
equal and say nothing of the order. With masks of six or seven links and
unequal pauses, an order by waiting counts kept four groups of links apart and
held ingress at 0.73 to 0.77 beats per cycle for as long as the traffic lasted
(``runs/bank_pick_age.rst``).

The age of a head is counted in epochs of four stored replies:

- The ingress counts stored replies and marks every fourth as the end of an
  epoch.
- Each pointer-queue entry keeps, in the two spare bits of the 64x21 macro, its
  step: the epoch ends from the previous reply of its link, that reply
  included, to its own reply, excluded, saturating at three. The count of each
  link restarts at 1 on a push whose reply ended an epoch and at 0 otherwise.
- Each queue keeps the age of its head, the epoch ends from the head's reply
  on, that reply included, in 6 bits. Every cycle adds the epoch end of that
  cycle, and when the next entry takes the head's place it subtracts that
  entry's step. The sum is clamped to 0 to 63, so a head at 63 stays at 63.
  A reply pushed straight into an empty head starts at 0, or at 1 if it
  ended an epoch. The age of an empty queue is never used. The core reset
  clears the counts and ages.

The age is exact unless four epochs end between two replies of one link (at
least 12 replies in a row without it), where its head can only read older than
it is, or its head is more than 63 epochs old. Both errors end when the queue
empties.
The allocator compares the ages of every pair of links in the cycle that
uses them, so a link that moves on is ranked by its new head at once. The
order must not lag the ages, because under masks of six to eight links drawn
alike a lag of one cycle keeps links a few replies apart
(``runs/bank_pick_order.rst``). Equal ages are ranked by the replies waiting
in each queue one cycle before the ages used, the fuller queue first and the lower link
on equal counts. Once the queues are full, ingress waits on the pops of the
fullest queue, and a rank by link index let a lower link of the same age win
every conflict against it, so that ingress stayed below one beat per cycle
(``runs/bank_pick_rank.rst``). One flop a pair of links holds the count
compare, and it enters each age compare as the bit below the age, so the
28 comparators of 7 bits are as deep as those of the ages alone and still
give one total order. They sit beside the request logic at the start of the
allocation loop. The rank may be one edge old, because a count moves by at
most one a cycle and only orders equal ages. Epochs of one reply saturated
the step too often under random masks, epochs of two let the ages drift, and
epochs of eight tied too many links under masks of six to eight links
(``runs/bank_pick_age.rst``). The cost is 12 flops a link (the steps of the
next and tail registers, the epochs since the last push and the age), 2 in
the ingress and 28 for the rank.

The bank count stays at 4. With 3 banks only two read ports are left beside
the write, and random masks after unequal pauses recovered to about 0.6 beats
per cycle in a trial run of the earlier pick.

Buffers and credits
-------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Size
     - Reason
   * - lines
     - 32 x ``NUM_BANKS`` (128 at 4 banks)
     - two beats a line in 64-entry banks
   * - destination queue
     - 64 in the macro, plus the next and head registers, one reply fewer
       admitted (:doc:`interface`, Ingress)
     - one 64x21 macro per destination. With a queue full at one beat a
       cycle and its link named by every reply, the reply being written then
       lies in the other bank pair from the head's (4 banks), so the write
       keeps off the bank that the head reads next. With 64 or 66 admitted
       the two meet and ingress stayed at 0.80 beats per cycle after unequal
       pauses (``runs/ingress_ready_lock.rst``)
   * - queue entry
     - {step bit 1, tag 12 bits, step bit 0, line 7 bits}, 21 bits
     - the step of the bank pick's age fills the two bits that a 7-bit line
       leaves free, so the pick as built serves 3 or 4 banks. At 5 or 6 banks
       the line takes 8 bits and the step no longer fits the 64x21 macro
   * - credit limit
     - 0 to 255 per link, 16 after a ring reset
     - a beat is committed three cycles before it leaves, and a credit is
       usable one cycle after it returns, so a link with a receiver that
       returns each credit within 12 cycles runs at one beat per cycle with the
       reset value
   * - event counters
     - 16 of 32 bits
     - at 1.067 GHz a counter that steps every cycle wraps after 4 s

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
   * - ``clk``
     - 0.937 ns
     - core clock, one sixth of the 6.4 Gb/s HBM3 pin rate
   * - ``ring_clk``
     - 5.0 ns
     - ring clock, asynchronous to ``clk``
   * - both, in ``shift``
     - 10 ns
     - scan shift with ``scan_en`` = 1 and ``test_mode`` = 1

Each reset is asserted asynchronously and released by a two-stage reset
synchronizer in its own domain. In ``shift`` the synchronizers are bypassed by
``test_mode``. Every other register uses a synchronous reset, because the
ASAP7 scan flops (SDFH) have none, and data registers have no reset.

Three things cross between the domains, each with a four-phase request and
acknowledge through ``mfe_sync``:

- the limit load, core to ring and back, with the eight held limits as
  qualified data (``limit_hold``, no reset);
- the snapshot, ring to core and back, with the 512-bit snapshot copy as
  qualified data (no reset, written at one edge per request);
- the ring node's synchronized reset, into the core, so that a limit load that
  meets a ring reset is repeated.

The ``in_ready`` pin is the ``in_ready`` flop ANDed with a synchronized core
reset, so it falls as ``rst_n`` falls, and each ``eg_valid`` pin is gated the
same way. That asynchronous path is timed with a bounded maximum delay. To
keep it short, the ingress and each egress link hold a two-stage reset
synchronizer of their own, placed by their pins. A metastable release can put
one of them one edge apart from the rest of the core. No port shows it,
because ``in_ready`` stays 0 until the limit load ends.

Scan is full scan with 16 chains, 15 on ``clk`` and 1 on ``ring_clk``,
stitched by placement and balanced. Synchronizer and reset synchronizer stages
stay out of the chains. Clock gates are opened in ``shift`` through their test
enable, which is ``scan_en``.

Timing budgets
--------------

All budgets are at SS (0.63 V, 100 C) with the 28 ps setup uncertainty.

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
     - Consequence
   * - ingress pin to capture flop
     - 937 - 610 - 28 = 299 ps
     - no logic before the capture flops
   * - ``in_ready`` flop to pin
     - 937 - 610 - 28 = 299 ps
     - ``in_ready`` comes from a flop at the south edge
   * - egress flop to pin
     - 937 - 420 - 28 = 489 ps
     - no logic after the egress flops
   * - ``eg_credit`` pin to counter
     - 937 - 375 - 28 = 534 ps
     - a returned credit is usable in the next cycle
   * - ring pin to flop, flop to pin
     - 5000 - 2500 - 28 = 2472 ps
     - ring ports go straight to and from flops
   * - bank clock to read-data flop
     - 218 ps plus 10% for the typical-only view
     - read-data flops at the macro pins
   * - allocation loop
     - about 760 ps of logic and wire with LVT flops
     - head match, credit check, pick, grant, mask clear, head advance and
       credit decrement in one cycle

At placement, with ideal clocks, 5% OCV and the setup uncertainty, the
allocation loop is the worst path of the block: 16 gates from a credit flop
through the allocator's pick and grant into a queue's head register, with
-1.3 ps of slack (``runs/place_4_banks.rst``). Half of its delay is the grant's
fan-out into the queues, which the clock tree stage and the repair after it
are expected to recover.

The macros need 50 ps of hold at every corner (typical-only view) plus the
8 ps hold uncertainty. Their clock pins are placed on the register tree about
60 ps ahead of the flops that drive them, which the read path also gains from,
and whatever hold remains is repaired with BUFx2 in a strip about 1 um deep in
front of each pin edge.

Size and bank count
-------------------

The requirements plan 4 banks and accept 3 to 6 once trial synthesis gives the
area, taking the count whose placed design comes nearest 48,000 instances. An
instance is a placed standard cell, scan flops, tie cells and repair buffers
included, well taps, end caps and macros left out. The full RTL synthesized
to 39,988, 45,537, 51,677 and 55,804 instances at 3, 4, 5 and 6 banks, and 4
banks placed at 46,193 (``runs/bank_count.rst``). ``NUM_BANKS`` is therefore
4, which also keeps the banks in one row of two mirrored pairs.

Floorplan and power
-------------------

The floorplan, pin plan, power grid and their derivation are in
:doc:`floorplan`. The block is one flat level fed from bumps on its M9
straps, so the whole static drop limit of 3% per rail (21 mV of the 0.7 V
supply) is its own. The bumps stand at a 40 um pitch for each rail, and the
drop is judged with nine feed points a bump on the M9 straps under its pad.

RTL freeze
----------

The RTL is frozen at commit e03ce0a, the last change to ``rtl/``. It packed
the allocator's registered pick order into one vector, so that synthesis
names those flops as the RTL does and the sign-off rtl check can pair them.
From this freeze on, an RTL change needs a reason from a report, a review or
a failing test, and coverage runs in CI.

Changes after the freeze:

- ``rtl/mfe_alloc.sv``: the pick order ``ahead_q`` and ``ahead_next`` are
  one 64-bit vector indexed ``8*j+d`` rather than a packed array of 8 by 8.
  Reason: a failing test. Icarus could not elaborate the packed array's
  bits indexed by two loop variables, so the project's four-state
  simulation (``make xcheck``) failed to compile from e03ce0a on. The flop
  names that synthesis gives (``u_alloc.ahead_q[0]`` to ``[63]``) are the
  same; the synthesized netlist has 45,527 cells against 45,537 before.
- ``rtl/mfe_reset_stage.sv`` (new), ``rtl/mfe_reset_sync.sv``,
  ``rtl/mfe.sv``, ``rtl/mfe_ingress.sv``, ``rtl/mfe_egress.sv``: the ingress
  and each egress link hold their own copy of the core reset synchronizer's
  last stage (``u_reset_stage.sync_q``). Each copy is loaded from
  ``u_core_reset.meta_q``, cleared by ``rst_n`` and bypassed by
  ``test_mode``, exactly as ``u_core_reset.sync_q`` is, and it gates
  ``in_ready`` or ``eg_valid`` and resets the flops of its own unit. Every
  other unit keeps ``core_rst_n``. The link copies are named under
  ``g_egress[d].u_egress.``, so the placement fences them with their links.
  Reason: a report. The sign-off of the routed layout of bafa205 before its
  ECO round missed output setup at ``eg_valid[1]`` by 12.5 ps (func, SS) on
  the path from ``u_core_reset.sync_q``, one flop whose output crossed the
  die to the gates at the north and south pins. The reset bounds in
  ``constraints/mfe_func.sdc`` and the reset crossing in ``signoff/mfe.toml``
  name the copies. On the changed sources the sign-off groups lock, design,
  bench (12 runs), coverage (583 of 583 lines, 185 of 185 branches) and
  mutants (29 of 30, 19 of 20 in control logic) passed, as did ``make
  xcheck`` and ``make xcheck-bad``. The runs ``test=core_reset`` and
  ``test=model_resets`` exercise the core reset. One mutant survived, the
  ``rst_in_n`` arm of the copies' bypass, which only ``test_mode`` = 1
  reaches, so the second random run of the testbench now holds ``test_mode``
  at 1 and catches it (:doc:`verification`). Both arms of every bypass are
  then covered, and the coverage exclusions of the bypass were removed.
  Synthesis with ``flow/synth.tcl`` keeps the nine
  copies as separate flops, and the netlist has 45,554 cells against 45,537
  in the synthesis of bafa205. The routed
  timing of the new structure has not been measured yet.
- ``rtl/mfe_reset_stage.sv`` (removed), ``rtl/mfe_reset_sync.sv``,
  ``rtl/mfe.sv``, ``rtl/mfe_ingress.sv``, ``rtl/mfe_egress.sv``,
  ``rtl/mfe_ring.sv``: the ingress and each egress link take the core reset
  through a two-stage synchronizer of their own (``u_reset_sync``) in place
  of the copies of the last stage above. Reason: a report. The sign-off of
  the routed layout of 9276b9f failed the reset crossing, because
  ``u_core_reset.meta_q`` fed the nine copies as well as its own second
  stage, and a first stage must feed exactly one flop. In simulation every
  synchronizer releases on the same edge as before. On silicon a metastable
  release can put a region one edge apart from the core, which is harmless
  because ``in_ready`` stays 0 until the credit limits are loaded, about 40
  edges later, so no beat is in flight. The reset bounds in
  ``constraints/mfe_func.sdc`` and the reset crossing in ``signoff/mfe.toml``
  name the new stages. On the changed sources the sign-off groups lock,
  design, bench (16 items), coverage (579 of 579 lines, 185 of 185
  branches) and mutants (30 of 30, 19 of 20 in control logic) passed, as did
  ``make xcheck`` (437 edges, no unknown control output) and ``make
  xcheck-bad``. The sign-off of the clean run of 43385c2 passed the
  crossings, recovery and removal checks with the new stages.
- ``rtl/mfe_alloc.sv``, ``rtl/mfe_ptr_queue.sv``, ``rtl/mfe_ingress.sv``,
  ``rtl/mfe.sv``: the bank pick orders the links by the age of their heads
  (see Pipeline) in place of the replies waiting, with one order bit per
  pair of links. Reason: a failing case. After unequal credit pauses with
  masks of six or seven links, ingress stayed at 0.73 to 0.77 beats per cycle
  (``runs/bank_pick_age.rst``).
- ``rtl/mfe_credit.sv``: a credit return dropped at the limit no longer
  raises the credit flag. Reason: a failing case. At limit 0 a return set the
  flag with the count at 0, and the link's next reply was granted without
  credit.
- ``rtl/mfe_alloc.sv``: the bank pick compares the ages of its heads in the
  cycle that uses them, in place of the order bits registered from the
  previous cycle's ages. Reason: a failing case. Under masks of six to eight
  links drawn alike, after links 0 to 7 held their credits for 36 to 120
  cycles, ingress stayed at 0.983 to 0.989 beats per cycle from 4,000 to
  20,000 cycles after the release (``runs/bank_pick_order.rst``).
- ``rtl/mfe_ingress.sv``, ``rtl/mfe_ptr_queue.sv``: ``in_ready`` counts one
  first beat for the next two beats and rises for a due second beat, and
  each queue admits 65 of its 66 replies. Reason: a failing case. Under
  masks of every link but 5, after unequal holds, ingress locked at 0.50
  beats per cycle (*Kabale-MFE design review*, row U5).
- ``rtl/mfe_alloc.sv``, ``rtl/mfe_ptr_queue.sv``, ``rtl/mfe.sv``: equal
  head ages are ranked by the replies waiting in each queue at the previous
  edge, and a head age of 63 no longer clears to 0 when the head moves on
  at the end of an epoch. Reason: a failing case. After a link named in few
  replies was held, ingress stayed at 0.91 to 0.99 beats per cycle from
  4,000 to 20,000 cycles after the release (*Kabale-MFE design review*,
  rows U3, U4 and U6; ``runs/bank_pick_rank.rst``).
