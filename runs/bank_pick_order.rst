Bank pick order from the ages of the same cycle
===============================================

The pick by head age (``runs/bank_pick_age.rst``) registered one order bit
for each pair of links from the ages of the previous cycle. Under masks of
six to eight links drawn alike, the rate after unequal link pauses did not
return to one beat per cycle: from 4,000 to 20,000 cycles after the release,
ingress took 0.983 to 0.989 beats per cycle, and in 60,000-cycle runs the
bursts of stalls went on to the end. The heads of the eight queues stayed
a few replies apart and every queue held 40 to 66 replies.

The registered order ranks a link that has just moved on by the reply it
left for one cycle, so at every pop that crosses an epoch the link behind
can lose its bank to a link that is younger. The allocator now compares the
ages in the cycle that uses them (``rtl/mfe_alloc.sv``), and the 28 order
flops are gone.

How it was measured
-------------------

A trial testbench, not kept in the project, drove ``mfe`` with the
project's SRAM and clock-gate models, built with Verilator. Ingress offers
a beat in every cycle, every receiver returns each credit two cycles
after it samples the beat, and after 300 cycles each link holds its credits for a
time of its own, then returns them promptly. The rate is counted from 4,000
cycles after the last release to 60,000 cycles after it, over three random
draws of the masks for each case.

Masks are uniform (0 to 255), ``most`` (all eight links less zero, one or
two, each count drawn alike), all eight, or six or seven links. The holds,
in cycles, are:

- A: 36, 48, 60, 72, 84, 96, 108 and 120 on links 0 to 7;
- B: 380, 40, 400, 60, 420, 80, 440 and 100;
- C: 10 to 70 on every link;
- D: 100 to 600 on about half the links;
- E: 559, 247 and 534 on links 0, 2 and 7;
- F: 200 to 3,500 on about two thirds of the links;
- G: 400 on link 3 alone;
- H: 10 to 200 on every link.

Results
-------

Lowest rate over the three draws, beats per cycle from 4,000 to 60,000
cycles after the release:

.. list-table::
   :header-rows: 1

   * - Masks
     - Holds
     - Registered order (c09013f)
     - Order from the same cycle
   * - most
     - A, B, C, E, H
     - 0.9880 to 0.9905
     - 1.0000
   * - most
     - D, F, G
     - 1.0000
     - 1.0000
   * - six or seven links
     - B, H
     - 0.9991 to 0.9999
     - 1.0000
   * - six or seven links
     - A, C to G
     - 1.0000
     - 1.0000
   * - uniform, all eight
     - A to H
     - 1.0000
     - 1.0000

All 96 runs of the new order measured 1.0000; 17 of the 96 runs of the
registered order fell below it.

Two cheaper orders that kept the register were tried first on holds A and B
and the same windows to 20,000 cycles. Ranking a link that has just popped
below every other link for one cycle gave 0.78 to 0.81 under ``most`` and
six-or-seven masks, and 0.857 under all-eight masks with holds D and E.
Doing so only where the pop crossed an epoch gave 0.94 to 0.97 under the
same masks. Both hold back the link behind at every other reply, so the
exact order of the same cycle was kept.

Timing and size
---------------

The comparators start from the age flops at the same time as the request
logic of the allocation loop. The synthesized netlist has 46,371 cells
(46,194 with the registered order), and detailed placement of the new RTL
met timing with ideal clocks at +0.39 ps (-1.5 ps before) with 47,756
placed cells (47,441 before).

Testbench
---------

``test=merge`` now also measures four late windows, from 4,000 to 20,000
cycles after the release (:doc:`../doc/verification`). On the RTL of
c09013f it fails:

.. code-block:: text

    BENCH FAIL: rate after unequal pauses; six to eight link masks, links held for 36 48 60 72 84 96 108 120 cycles: 0.9893 beats per cycle from 4000 to 20000 cycles after the release, worst 1000 cycles 0.9560 from 5916 after the release; six to eight link masks, links held for 380 40 400 60 420 80 440 100 cycles: 0.9848 beats per cycle from 4000 to 20000 cycles after the release, worst 1000 cycles 0.9260 from 17617 after the release

With the new order all four late windows and all ten short ones measure
1.0000, every worst 1,000 cycles included, and all twelve runs of the
testbench pass, as does ``make xcheck`` (437 edges, no unknown control
output).

Open
----

The testbench's own search for a case that the age step's mutant fails
found two more shortfalls, with its own trial testbench (not kept):

- A lock at half rate with the new order. Masks name every link but 5,
  link 5 is added to 6% of the replies, and links 0 to 7 hold their credits
  for 594, 219, 0, 0, 568, 465, 86 and 596 cycles. From 1,000 to 17,000
  cycles after the release the new order gives 0.5010 beats per cycle
  (worst 1,000 cycles 0.4990), the registered order 0.9923.
- Masks where link 5 is named in a quarter of the first 250 replies, then
  masks of six to eight links, with links 5 and 6 held for 550 and 350
  cycles after a core reset. Four of twelve draws fall short under both
  orders: 0.9317 to 0.9667 with the new order, 0.8920 to 0.9700 with the
  registered one. The draw that the testbench keeps passes under both.

A trace of the lock at the allocator (write banks, then per link: valid,
credit, request, bank, entry, age and G for a grant)::

    T9000 wb=0010 | 0:vcR b0001 a31 g16 G| ... 6:vcR b0001 a31 g16 G| 7:vc- b0010 a6 g17 .|
    T9001 wb=0000 | 0:vcR b0010 a31 g16 .| ... 6:vcR b0010 a31 g16 .| 7:vcR b0010 a6 g17 G|
    T9002 wb=0100 | 0:vcR b0010 a31 g16 G| ... 6:vcR b0010 a31 g16 G| 7:vc- b0100 a6 g16 .|
    T9003 wb=0000 | 0:vcR b0100 a8 g15 .|  ... 6:vcR b0100 a8 g15 .|  7:vcR b0100 a6 g16 G|

Link 7, one epoch older than the other six links, and the write walk the
banks in step. Every other cycle the write takes the bank that link 7 needs
next, and in the cycles between link 7 wins the bank that the other six
need. Every queue is full, so ingress only takes a beat when link 7 pops,
and that keeps the write in step with link 7. The registered order let one
of the six win now and then after a pop, which put link 7 a cycle out of
step with the write.

A trial that ranked a link last for one cycle after the write had taken
its bank gave 1.0000 in the lock and in 94 of the 96 runs above (0.9998 and
0.9999 in the other two), but ``test=errors`` failed with it (its stimulus
ran out inside a throughput window; not analysed) and three of the twelve
sparse draws still fell short. It was not kept. The lock needs a mend that
keeps the write out of step with the oldest link. The ingress count of
``runs/ingress_ready_lock.rst`` is that mend.
