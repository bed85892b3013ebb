Bank pick by head age
=====================

After unequal credit pauses, the pick by replies waiting did not bring ingress
back to one beat per cycle when the masks named different links. With masks of
six or seven links the queues filled to 60 to 66 replies and ingress stayed at
about three beats in four for as long as the traffic lasted. The waiting
counts were then about equal, so the registered order said nothing about which
link lagged, and four groups of links stayed apart where three read ports are
left beside the write.

The pick now serves first the link whose head reply is the oldest. The age is
counted in epochs of four stored replies, from a 2-bit step kept in the spare
bits of each pointer-queue entry and a 6-bit age per link (see *Kabale-MFE
plan*, Pipeline). Commit 72e49cc holds the change.

How it was measured
-------------------

The runs below used a trial copy of the testbench's ``test=merge`` task, not
kept in the project, built with Verilator against each RTL variant. Each run
sends 11,000 replies with no valid gaps, returns every credit one cycle after
its beat (``credit_delay`` 1), and after 300 cycles holds the credits of every
link for a time of its own, then returns them promptly:

- pattern 1: links 0 to 7 held for 30, 65, 19, 14, 60, 31, 16 and 49 cycles,
  times a scale of 1 to 10;
- patterns 2 to 9: ``(n * 7919 * (link + 3)) mod 70`` cycles, times a scale;
- pattern 0: links 0, 2 and 7 held for 559, 247 and 534 cycles.

Masks are ``six`` (all links but one or two), ``dense`` (all but zero, one or
two) or ``random`` (uniform over 0 to 255). The rate is measured in nine
windows of 2,000 cycles, the first starting about 2,000 cycles after the holds
began. A tenth window ran into the end of the stimulus and is left out.

Results
-------

.. list-table::
   :header-rows: 1

   * - RTL
     - masks, pattern x scale
     - beats per cycle, windows 1 to 9
   * - pick by replies waiting (71abbf3)
     - six, 1 x 10
     - 0.725 to 0.770 in every window
   * - pick by replies waiting
     - six, 2 x 10
     - 0.727 to 0.771 in every window
   * - pick by replies waiting
     - random, 2 x 10 and 4 x 5
     - 0.795 to 0.944 in every window
   * - age in replies, 2-bit saturating gap per entry
     - random, 2 x 10 and 4 x 5
     - 0.771 to 0.941 in every window
   * - age in replies, exact (8-bit gap, wider queue model)
     - random 0 x 1, 2 x 10, 4 x 5, 5 to 8 x 8; six 1 x 10, 9 x 3; dense
       4 x 10, 8 x 6
     - 1.000 in every window
   * - epochs of 8, 5-bit age
     - dense 3 x 10, six 1 x 10, six 1 x 1
     - 0.831 to 0.910
   * - epochs of 2, 5-bit age
     - dense 3 x 10, six 9 x 3, random 5 x 8
     - 0.619 to 0.899
   * - epochs of 2, 7-bit age
     - random 2 x 8
     - 0.844 to 0.985
   * - epochs of 4, 6-bit age (72e49cc)
     - random 0 x 1, 2 x 8, 5 x 8, 9 x 4; six 0 x 1, 1 x 10; dense 2 x 1,
       3 x 10; all 0xFF 1 x 1
     - 1.000 in every window
   * - epochs of 4, 6-bit age (72e49cc)
     - dense 4 x 10
     - 0.999, 0.988, 0.988, 0.987, 0.977, 0.978, then 1.000
   * - epochs of 4, 6-bit age (72e49cc)
     - dense 8 x 6; six 9 x 3
     - 1.000 but for one to three windows at 0.979 to 0.998

Epochs of one and two replies let the ages drift upward under random masks,
where a link often misses four epochs in a row and the saturated step then
reads too small. Epochs of eight and ties within them left dense-mask links in
index order. A 6-bit age with epochs of two also saturated in ``test=errors``
(a link 130 beats behind), read too young once it had caught up most of the
way, and took 1,313 cycles in place of 260 to catch up. Epochs of four with a
6-bit age cover 252 replies and passed that run in 260 cycles.

With the committed pick all twelve runs of the testbench pass, ``test=merge``
settles in three groups and measures 1.000 over 600 cycles, and
``test=workload`` measures 1.000 (``FIGURE beats_per_cycle``).

Open
----

- Under masks of six to eight links with long pauses, the committed pick has
  dips below one beat per cycle that last up to 12,000 cycles (0.977 at the
  lowest) before the rate returns to 1.000. Ties within an epoch are the likely
  cause, as exact ages had none in the same runs.
- The trial runs above are not in the testbench. The project's testbench runs
  of the rate after unequal pauses are listed in :doc:`../doc/verification`.
