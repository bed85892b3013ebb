Bank pick rank on equal ages
============================

After unequal link pauses, some mask patterns left ingress below one beat per
cycle to the end of a 16,000-cycle window, although every queue was full and
credits flowed. The allocator ranked heads of equal age by link index. Heads
fewer than four replies apart share an epoch, so a lower link won every bank
conflict against a higher link of the same age. Once the queues are full,
ingress takes a reply only after the fullest queue pops, and when that queue
belonged to a higher link, each conflict it lost cost ingress a cycle.

A trace of a sparse-link draw (link 5 in a quarter of the first 250 replies
after a core reset, links 5 and 6 held for 550 and 350 cycles) on the RTL
of 7c6831b, 9,590 cycles after the release, shows it. Each link gives its
head age, occupancy, head bank, request and grant. Link 2 holds 63 and then
64 replies and asks for bank 2. It loses that bank to link 0 at equal age,
to link 5, which is one epoch older, and to links 1, 3, 4 and 6 at equal age,
and ``in_ready`` falls::

    c9590 rdy=1 wb=1000 | 0:a17 o61 b0100rG 1:a17 o63 b0001rG 2:a17 o63 b0100r. ...
    c9591 rdy=1 wb=0001 | ... 2:a17 o63 b0100r. ... 5:a18 o60 b0100rG ...
    c9592 rdy=0 wb=0010 | ... 1:a18 o62 b0100rG 2:a18 o64 b0100r. 3:a18 o58 b0100rG ...

Cause and fix
-------------

``rtl/mfe_alloc.sv`` now ranks equal ages by the replies waiting in each
queue at the previous edge, the fuller queue first and the lower link on
equal counts. A flop for each pair of links holds the count compare, and it
enters the age compare as the bit below the age. The compare is then 7 bits
wide with the same depth as before, the order stays one total order, and the
allocation loop gains no logic level. Synthesis keeps 28 rank flops.

A second fault made a head older than 63 epochs read as the youngest:
when the head moved on with a step of 0 in a cycle that ended an epoch at
age 63, the sum of 64 read as an underflow in ``rtl/mfe_ptr_queue.sv`` and
cleared the age. The age now stays at 63.

Results
-------

Trial testbench outside the project (not kept): 4 banks, credit limits of
16, every credit returned at the second edge after its beat, ingress offered
a beat every cycle, holds counted from 300 cycles after the traffic starts,
and the rate measured from 4,000 to 20,000 cycles after the release, 1,000
draws a case. The cases are those of the design review's rows U4 and U6 and
of row U5 with 1% of the replies leaving out one more link.

.. list-table::
   :header-rows: 1

   * - Case
     - 7c6831b
     - age fix only
     - rank only
     - both (44026eb)
   * - sparse link after a core reset (link 5, or a drawn link in 10% to 30%
       of the first 250 replies)
     - 250 below 1.0, lowest 0.9123
     - 250 below, lowest 0.9123
     - 0
     - 0
   * - every link but 5, link 5 in 6% and one more left out in 1% of the
       replies, holds of the U5 case
     - 966 below, lowest 0.9958
     - 966 below, lowest 0.9958
     - 0
     - 0
   * - one link held 660 to 760 cycles, all-eight masks, then masks without
       it until 10 to 60 replies after its release
     - 19 below, lowest 0.9251
     - 0
     - 0
     - 0
   * - masks of six to eight links, every link held 20 to 420 cycles
     - 3 below, lowest 0.9988
     - 3 below, lowest 0.9988
     - 0
     - 0

The 96-run trial of ``runs/bank_pick_order.rst`` (4,000 to 60,000 cycles
after the release) gives 1.0000 in all 96 runs on 44026eb, and ``make bench``
passes all twelve runs. Either change alone brings the head-age case to
1.0000 in these draws, and the rank alone brings every case there. Both are
kept, since the age fix removes a wrong age that the rank only hides.
