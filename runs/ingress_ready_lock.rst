Ingress ready and the lock at half rate
=======================================

With the pick order taken from the ages of the same cycle
(``runs/bank_pick_order.rst``), masks that name every link but 5, with
link 5 added to 6% of the replies and links 0 to 7 held for 594, 219, 0, 0,
568, 465, 86 and 596 cycles, locked ingress at 0.50 beats per cycle. Every
queue was full, so ingress took a reply only after link 7, the oldest, had
popped one. ``in_ready`` counted the beat taken at the next edge and the one
after it as two first beats, which needs room for two replies. The second
beat of each reply therefore waited for the next pop as well, the two writes
of a reply landed two cycles apart, and each took the bank that link 7
wanted next.

Cause and fix
-------------

A stored first beat is always followed by its second, so of two beats in a
row at most one takes a line and a queue entry. ``rtl/mfe_ingress.sv`` now
asks for one line and one entry per named queue beyond a stored first beat
in the capture flops, and raises ``in_ready`` for a due second beat while it
is 0 whatever the room. The pipeline model checks the rule
(:doc:`../doc/model_check`).

With exact counting alone, all-eight masks after unequal holds locked at
0.80 beats per cycle instead. The fullest queue (link 6) held 65 replies,
and the reply being written fell in the bank pair of its head. Every fifth
cycle the write took the bank of link 6, which then fell one beat behind,
and ingress stalled once in five cycles in step with it. Each queue in
``rtl/mfe_ptr_queue.sv`` now admits 65 of the 66 replies it holds, so the
write lies in the other pair. A trace of the all-eight case with links held
for 380, 40, 400, 60, 420, 80, 440 and 100 cycles, 4,000 cycles after the
release (write bank, then the head bank of links 7 to 0 in hex, then the
occupancy of links 0 to 7)::

    c4740 wb=0100 hb=21282222 occ=45,45,45,45,54,45,63,45
    c4741 wb=1000 hb=42414444 occ=45,45,45,45,54,45,64,45
    c4742 wb=0001 hb=84828888 occ=45,45,45,45,54,45,63,45
    c4743 wb=0010 hb=18141111 occ=45,45,45,45,54,45,64,45

Link 6 is full and reads bank 0 while the write takes bank 2, and every link
is granted in every cycle.

Results
-------

Measured with the trial testbench of ``runs/bank_pick_order.rst`` (96 runs,
from 4,000 to 20,000 cycles after the release), the lock case from 1,000 to
17,000 cycles after the release, and twelve draws of the sparse-link pattern
of ``test=merge``. None of these benches is kept in the project.

.. list-table::
   :header-rows: 1

   * - RTL
     - 96 runs below 1.0
     - Lock case
     - Sparse-link draws below 1.0
   * - order of the same cycle (624f0dc)
     - 0
     - 0.5010
     - 4, at 0.9317 to 0.9667
   * - exact count, 66 replies
     - 18, all at 0.8000 (all-eight masks, holds B and D to H)
     - 0.8000
     - 12, all at 0.8000
   * - registered count, 65 replies
     - not run (0.8000 in both all-eight runs tried)
     - 0.7618
     - not run
   * - exact count, 64 replies
     - not run (0.8000 in both all-eight runs tried)
     - 0.8000
     - not run
   * - exact count, 65 replies (0f6f49d)
     - 0
     - 1.0000
     - 4, at 0.9485 to 0.9765

All twelve runs of ``make bench`` pass on 0f6f49d. Synthesis gives 46,182
cells (46,371 before), since the free-line count now needs two levels only.

Open
----

Four of twelve sparse-link draws still fall short (:doc:`../doc/design_review`,
row U6). In the worst draw, link 6 holds 64 replies. The masks leave it out
now and then, so its replies need not be consecutive and the pair of its head
against the write is not fixed by the limit (not traced further). The write
takes its bank every
fifth cycle and ingress stalls every fifth cycle in step with it, a lock of
the same kind at 0.80 over its worst 1,000 cycles::

    T167014 r11 wb=0001 occ=60,58,55,59,61,50,63,59 | ... 6:vc- 0001 a6.|
    T167017 r10 wb=1000 occ=62,59,55,60,60,51,64,60 | ... 6:vcR 0100 a9G|
    T167019 r11 wb=0001 occ=61,58,54,59,59,51,63,59 | ... 6:vc- 0001 a7.|
    T167022 r10 wb=1000 occ=61,58,56,60,60,52,64,60 | ... 6:vcR 0100 a11G|
    T167024 r11 wb=0001 occ=60,57,55,59,59,51,63,59 | ... 6:vc- 0001 a9.|

A mend would have to keep the write off the fullest link's next bank, which
needs either a buffered write or a line choice that looks at that head. Neither
was tried. The cause turned out to be the rank of equal ages by link index,
mended in ``runs/bank_pick_rank.rst``.
