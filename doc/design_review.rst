Design review
=============

The plan was reviewed against the requirements before any design work, by
working concrete cases through it. Each row below is a fault shown with a
failing case, its severity, the fix taken into :doc:`plan` and
:doc:`interface`, and the test or run that covers it. Bench runs are named by
their plusargs (``test=NAME``) in ``tb/mfe_tb.sv``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With a lowest-free picker and "next base is not base + 1", every line
       gets base 0, so beats use banks 0 and 1 only. A link one beat behind
       never finds a free bank, its queue fills and ``in_ready`` falls.
     - high
     - Beat ``n`` lands in bank ``n mod NUM_BANKS``: banks are paired for an
       even count, the base steps by 2 for an odd count, and every line is
       usable.
     - ``test=errors`` (one link held until its queue fills, then 1.000 beats per cycle after release) and ``test=lines`` (every line of both bank pairs in use in turn)
   * - R2
     - The head bypass covered only an empty queue. A destination still on
       line L0's second beat at the edge that pushes L1 reads L1 two cycles
       late, shared lines are read twice, and steady traffic needs 1.5 reads
       a cycle.
     - medium
     - The head takes the pushed pointer whenever it leaves its line at that
       edge and the next register and the macro are empty.
     - ``test=multicast`` (every beat presented exactly 5 cycles after it was accepted)
   * - R3
     - The kit's 64x21 model ORs a write into the old word, so the 65th push
       returns line 5 | line 10, and the 64x256 has only an empty stub.
     - medium
     - Own overwrite models of both macros, read data valid only in the
       cycle after a read, named for every RTL and netlist simulation.
     - ``test=errors`` (128 lines in use twice, a queue wrapped past 64 entries)
   * - R4
     - Request vectors built in the previous cycle from the head as it was
       still name beat 0 after beat 0 was granted, so the allocator grants it
       twice or holds the destination out every other cycle.
     - medium
     - Any precomputation covers the current head and its successor and is
       selected with this cycle's grant.
     - ``test=multicast`` (all-eight masks, 800 of 800 beats on every link in 800 cycles)
   * - R5
     - A core reset between the two beats of a reply: the source presents the
       second beat, the engine takes it as a first beat, and every later reply
       is off by one.
     - high
     - Framing realigns on ``in_last``. A first beat with ``in_last`` = 1 is
       dropped and counted.
     - ``test=core_reset`` (reset between the two beats, then exact delivery)
   * - R6
     - A core reset alone reloaded full credits while receivers still held
       beats, so a stalled link overran its receiver.
     - high
     - ``rst_n`` resets the egress receivers too (integration notes), and a
       counter never exceeds its limit: an extra return is dropped and
       counted.
     - ``test=core_reset`` and ``test=errors`` (36 extra returns dropped and counted)
   * - R7
     - The target node forwarded its frame with hop count 0, so every later
       node also acted on it and a read returned the last node's value.
     - high
     - Every request is forwarded with its hop count less one; the acting
       node turns it into a response that no node acts on.
     - ``test=ring`` (requests for other nodes, upstream responses, requests for this node)
   * - R8
     - A ring reset during the limit load switched the limit flops inside the
       core's sampling window, and a core reset cleared the snapshot while a
       ring read sampled it.
     - medium
     - The snapshot copy has no reset and is written only on a request. The
       held limits have no reset. The core repeats a load that met a ring
       reset and raises ``in_ready`` only after a clean load.
     - ``test=ring``, ``test=core_reset`` and ``test=model_resets``
   * - R9
     - With synchronous resets, ``rst_n`` falls 200 ps before an edge at
       which ``in_ready`` and ``in_valid`` are 1, and the beat captured there
       is cleared.
     - medium
     - The ``in_ready`` pin is the flop ANDed with the synchronized reset,
       which falls as the reset is asserted, with a bounded maximum delay on
       that asynchronous path. ``eg_valid`` is gated the same way. The
       ingress and each egress link take the reset from their own two-stage
       synchronizer (``u_reset_sync``), which is placed by their pins. A
       metastable release can put one of them one edge apart from the rest
       of the core, which no port shows, because ``in_ready`` stays 0 until
       the limit load ends.
     - ``test=core_reset`` (``in_ready`` checked 0 at every edge with ``rst_n`` low, with a beat offered) and ``test=model_resets``; the bounds on ``in_ready`` and ``eg_valid`` in the sign-off timing of the routed layout; the sign-off crossings check, which takes each of the ten ``rst_n`` synchronizers as a reset crossing
   * - R10
     - At 6 banks, six macros with their channels need about 290 um in a
       die about 245 um wide.
     - medium
     - Up to 4 banks in one row, 5 or 6 in two rows; channels derived from
       the cells they hold.
     - placement at 4 banks in one row, ``runs/place_4_banks.rst``; 5 and 6 banks not placed
   * - R11
     - The macros need 50 ps of hold at every corner, the kit's hold buffers
       are fractional and banned, and five BUFx2 per input would add about
       6,400 instances with no room planned for them.
     - medium
     - Macros clocked about 60 ps ahead of their driving flops; the rest
       repaired with BUFx2 in a 1 um strip in front of each pin edge; the
       buffers counted in the size.
     - clock tree run, ``runs/clock_tree.rst`` (each macro clocked 55 to 72 ps ahead of its driving flops, no hold buffer needed on a macro pin); sign-off hold of the routed layout, ``runs/signoff.rst``
   * - R12
     - The allocation loop had 800 ps where about 760 remain, and the mask
       table in the south band put 180 to 240 ps of wire into the loop.
     - medium
     - LVT flops for the loop's registers, and the mask table beside the
       allocator in the centre.
     - placed SS timing, worst path through the allocator, ``runs/place_4_banks.rst``; ``test=multicast`` (limit 6 at full rate)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - With 4 banks, all masks 0xFF and links paused so that they end up 0,
       9, 18 ... 63 beats behind, every link needs a different beat. A
       rotating pick serves them equally, the gaps stay, and ingress is held
       at 4/9 of a beat per cycle after the credits return.
     - high
     - Each bank serves first the link whose head reply is the oldest, taken
       from the ages of its heads (see T1 and U1). Links ahead wait and merge with those
       behind.
     - ``test=merge`` (lags of 0, 9 ... 63 beats, then 1.000 beats per cycle over 600 cycles)
   * - S2
     - A counter read in the frame after a snapshot request must be answered
       before the core's acknowledge is synchronized, so it could sample the
       copy while the core writes it, for example when the core leaves reset
       during the request.
     - medium
     - The ring node keeps a pending flag from the request to the
       synchronized acknowledge, and counter reads while it is set answer
       ``BUSY`` with no data.
     - ``test=ring`` (counter reads answered ``BUSY`` while a snapshot is pending)

Third review
------------

The pick by head age, which replaced the pick by replies waiting, was
reviewed against the requirements and the plan in the same way.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - With masks of six or seven links, credits returned one cycle after
       each beat and every link paused for its own time, the queues fill to
       60 to 66 replies and their waiting counts are about equal. The order
       by waiting counts keeps four groups of links apart, and ingress stays
       at 0.73 to 0.77 beats per cycle.
     - high
     - Order the links by the age of their heads, counted in epochs of four
       stored replies from a 2-bit step per queue entry and a 6-bit age per
       link.
     - ``test=merge``, ten pause windows under uniform, six-to-eight and
       all-eight masks, each 1.0000 beats per cycle over 4,000 cycles;
       ``runs/bank_pick_age.rst``
   * - T2
     - The plan gave a queue entry as 20 bits with bit 20 unused. The step
       needs both spare bits, which a 7-bit line leaves free, and at 5 or 6
       banks the line takes 8 bits and the entry no longer fits the 64x21
       macro.
     - medium
     - The entry is given as 21 bits, and the plan states that the pick as
       built serves 3 or 4 banks.
     - ``doc/plan.rst``, Buffers and credits
   * - T3
     - "From the previous entry up to its own reply" can be read to leave out
       the previous reply's epoch end. With epochs ending at replies 3 and 7,
       entries at replies 2 and 3 would then get a step of 1 and the new head
       would read one epoch too young.
     - low
     - The step is defined as the epoch ends from the previous reply,
       included, to its own, excluded, and the count restarts at 1 after a
       push whose reply ended an epoch. The RTL counts this way.
     - ``doc/plan.rst``, Pipeline; the ten pause windows of ``test=merge``
   * - T4
     - Nothing said what an empty queue's age holds or whether a subtraction
       below 0 wraps. A head read at 0 while 3 epochs old would wrap to 61
       on its next step and rank first.
     - low
     - An empty queue holds 0, the subtraction stops at 0 and the core
       reset clears the ages, as the RTL does. The plan states all three.
     - ``doc/plan.rst``, Pipeline; ``make xcheck`` (no unknown control output
       after reset)
   * - T5
     - The order bits are registered from the ages, so for one cycle after a
       head moves on its link is ranked by the reply it left and can win a
       bank against an older head.
     - high (found low, see U1)
     - The order is taken from the ages of the same cycle (U1).
     - ``test=merge``, long windows (U1)

Fourth review
-------------

The pick with its order taken from the ages of the same cycle was reviewed
against the requirements, the plan and the interface in the same way.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - U1
     - With masks of six to eight links drawn alike, credits returned at the
       second edge after each beat, and links 0 to 7 holding their credits
       for 36, 48 ... 120 cycles, the registered order ranks a link that has
       just moved on by the reply it left. Links a few replies apart stay
       apart, every queue holds 40 to 66 replies, and ingress stays at 0.983
       to 0.989 beats per cycle from 4,000 to 20,000 cycles after the
       release.
     - high
     - The allocator compares the ages in the cycle that uses them.
     - ``test=merge``, windows from 4,000 to 20,000 cycles after the release;
       ``runs/bank_pick_order.rst``
   * - U2
     - The 28 comparators now sit in the allocation loop, the worst path of
       the block, beside the request logic that starts it.
     - medium
     - None in the RTL. The comparators start from the age flops at the same
       time as the request logic. The placed design met timing with ideal
       clocks (+0.4 ps, against -1.5 ps with the registered order), and the
       routed one had +27.4 ps of setup at SS on its extraction.
     - sign-off setup at SS
   * - U3
     - Within one epoch (heads fewer than four replies apart) the order still
       falls back to the link index, so a lower link ahead of a higher one
       wins their conflicts.
     - high (found low, see U6)
     - Equal ages are ranked by the replies waiting at the previous edge,
       the fuller queue first and the lower link on equal counts.
     - ``test=merge``, drawn windows; ``runs/bank_pick_rank.rst``
   * - U4
     - A head 63 epochs old that pops with a step of 0 in a cycle that ends an
       epoch saturates at 63 and then reads as 0, so its link ranks as
       young until the ages move on.
     - medium (found low)
     - The age stays at 63 in that case. It needs a head 252 stored replies
       old, which happens while a link's credits are held and the other
       links go on storing, and with the age at 0 the link furthest behind
       ranked as the youngest and ingress stayed at 0.93 to 0.97 beats per
       cycle in 19 of 1,000 trial draws.
     - ``test=merge``, head-age windows; ``runs/bank_pick_rank.rst``
   * - U5
     - Masks name every link but 5, link 5 is added to 6% of the replies,
       and links 0 to 7 hold their credits for 594, 219, 0, 0, 568, 465, 86
       and 596 cycles. Link 7, one epoch older than the rest, and the write
       walk the banks in step: the write takes link 7's next bank every
       other cycle, link 7 takes the others' bank in the cycles between, and
       ingress stays at 0.50 beats per cycle.
     - high
     - ``in_ready`` counted the beat taken at the next edge and the one
       after it as two first beats, so with every queue full the second beat
       of each reply waited for the next pop of link 7, and the two writes of
       a reply landed two cycles apart in step with it. It now counts one
       first beat for the two and rises for a due second beat whatever the
       room. Each queue admits 65 replies, since with exact counting a full
       queue of 64 or 66 puts the write in the bank pair of its head and
       ingress locked at 0.80 under all-eight masks. The case runs at 1.0000.
     - ``test=merge``; ``runs/ingress_ready_lock.rst``
   * - U6
     - Link 5 named in a quarter of the first 250 replies after a core
       reset, then masks of six to eight links, and links 5 and 6 held for
       550 and 350 cycles. Four of twelve draws stay at 0.89 to 0.97 beats
       per cycle after the release, under this order and the registered one,
       and at 0.9485 to 0.9765 with the count of U5.
     - high
     - The cause is U3. Every queue fills, ingress waits on the pops of the
       fullest queue, and a lower link whose head is of the same age wins
       every conflict against it. The rank of U3 brings 1,000 trial draws of
       this case, and of the U5 case with 1% of the replies leaving out one
       more link, to 1.0000.
     - ``test=merge``, drawn windows; ``runs/bank_pick_rank.rst``

Fifth review
------------

The ingress count of U5 and the limit of 65 replies a queue were reviewed
against the requirements, the plan and the interface, with a random stress
testbench of 20 seeds of 300,000 cycles (not kept) that checked for a first
beat without a line, a push into a full queue and a write to a bank that
was not reserved. None occurred, and three planted faults in the count were
each caught by it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - The lock of U5 had no run in the testbench.
     - medium
     - ``test=merge`` measures the lock case and an all-eight case that
       locks at 0.80 with 66 replies a queue.
     - ``test=merge``
   * - V2
     - The interface promised one beat per cycle under any masks while
       U6 is open.
     - medium
     - The rank of U3 mends U6. One draw outside the testbench still falls
       short (W2), and the interface names it.
     - ``test=merge``, drawn windows
   * - V3
     - The reason for 65 replies holds only while every reply names the
       full queue's link, and only at 4 banks, but the text said the write
       never meets the head.
     - low
     - The plan and the queue's comment state the condition.
     - ``test=merge``, lock windows
   * - V4
     - The interface did not say when ``in_ready`` rises for a due second
       beat, so no test checked it, and a mutant that never raised it
       survived.
     - low
     - The interface gives the rule (1 in the next cycle), and every
       testbench run checks it. The lines run reaches it in 605 cycles.
     - every testbench run; ``test=lines``
   * - V5
     - The interface still ordered the heads by the ages of the previous
       cycle, and a comment in the ingress said that ``in_ready`` never
       rises with no next line.
     - low
     - Both now say what the RTL does.
     - document only
   * - V6
     - The third level of the free-line count and of the queue room is no
       longer read.
     - low
     - None. Synthesis removes it, and the ports keep their width.
     - not covered by a test

Sixth review
------------

The rank of equal ages by queue counts and the age that stops at 63 were
reviewed against the requirements, the plan and the interface, with a
throughput testbench (not kept) of 20 mask patterns, 300 draws each, and an
order check over 16.9 million cycles. Every draw of the new RTL gave 1.0000,
no cycle had an order that was not strict and total, and no requested bank
went without a winner.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - The rank adds 809 synthesized cells (46,182 to 46,991), and the
       signed-off layout had only 744 placed instances to spare under the
       bound of 52,800.
     - high
     - None in the RTL. Ranks of one to three bits (a queue at its limit,
       the room levels, the fullest queue alone, the count without its
       lowest bit) and a rotating rank were tried and each left draws below
       one beat per cycle, and a compare of one bit a cycle cost more cells.
       The layout's count is in its run record.
     - ``make check-size``; ``runs/bank_pick_rank_layout.rst``
   * - W2
     - Draw 81 of the generated ``seven`` draws (every link but 5, link 5 in
       6% and one more link left out in 1% of the replies, the holds of U5)
       gives 0.9981 beats per cycle from 4,000 to 20,000 cycles after the
       release. Link 7 holds 64 replies, the write takes the bank that its
       head reads next once in five cycles, and ``in_ready`` falls once in
       five cycles with every link granted, until about 5,360 cycles after
       the release.
     - medium
     - Open. It is the lock of the write and a full queue's head that the
       limit of 65 replies keeps apart only while every reply names that
       link (V3). A mend needs a write that can wait or a line choice that
       looks at the fullest head. In a screen of 500 draws of each of the
       five generated kinds it is the only draw below 1.0.
     - ``test=lines`` with ``+known_miss`` measures it, and the sign-off
       goal on that figure stands open
   * - W3
     - The pipeline model still ranked equal ages by link index.
     - medium
     - The model ranks them by the last edge's queue counts, and a planted
       bug without the inversion of the rank bit is caught.
     - ``make model``, ``make model-bad``
   * - W4
     - Reverting the age fix failed no test, because the rank alone brings
       every trial case to 1.0000.
     - medium
     - A check inside the design compares each head age with the plan's
       rule in every run, and fails ``test=merge`` on the old rule.
     - ``make bench``; ``make bench-bad-age``
   * - W5
     - The verification document and the README still described the age
       fault and the shortfall of U6 as present.
     - low
     - Both state what the RTL does now.
     - document only
   * - W6
     - The plan did not say that the age is clamped as one sum, nor which
       counts the rank reads.
     - low
     - The plan gives the clamped sum and the counts of one cycle earlier.
     - document only
   * - W7
     - Nothing checked that a requested bank has a winner, or that the order
       is antisymmetric.
     - low
     - A check inside the design does, in every run, and fails on a rank
       bit without its inversion.
     - ``make bench``; ``make bench-bad-order``
   * - W8
     - 36 of the 64 ``fuller_q`` bits are constant and never read.
     - low
     - None. Synthesis removes them, and the 64-bit index keeps one form
       for both halves of the order.
     - not covered by a test
