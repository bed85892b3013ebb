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

In every run the testbench also checks the rise of ``in_ready`` for a due
second beat (:doc:`interface`, Ingress). It follows the framing table on the
beats transferred at the port, and whenever ``in_ready`` is 0 in a cycle in
which a second beat is due, it fails the run unless ``in_ready`` is 1 in the
next cycle. The framing state is cleared at every edge at which ``rst_n`` is
low and after any fall of ``rst_n`` between two edges, because a core reset
restarts it at "first beat", and no cycle counts before ``in_ready`` first
rises after the limit load. Each run ends by logging how many cycles the
rule applied to, so that you can see which runs reach it. Only the lines
run does (605 cycles). In the others ``in_ready`` never falls while a
second beat is due, because their sources never hold a due second beat back
just as the last line or queue entry is taken. The lines run fails if its
last part never reaches the rule.

Checks inside the design
------------------------

``make bench`` binds two more checks into the testbench from
``tb/mfe_tb_inside.sv``. They read signals inside the design, so they are
not part of the bench that design.json names. The sign-off command runs that
bench on the netlists as well, where those signals no longer exist, and its
rules keep it at the ports. Both checks act at every rising edge of ``clk``
from power-up on and fail the run through the testbench's own report.

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - head age
     - Each queue's ``age`` after the edge must equal the value that the
       rule of :doc:`plan`, Pipeline, gives from the state before it. A
       head that stays adds ``epoch_end`` and stops at 63. A head that pops
       with a reply behind it (``occupancy`` of 2 or more) adds
       ``epoch_end``, subtracts the step of the entry that takes its place
       (``pop_step``) and stays within 0 to 63. A reply pushed straight into
       an empty head starts at ``epoch_end``, and a core reset gives 0.
   * - bank pick
     - In every cycle out of core reset, for every two links that request
       a bank (``u_alloc.request``), exactly one of the two ``ahead`` bits
       between them is set, and every bank that is requested has exactly
       one winner (``u_alloc.win``).

The head-age check is exact in every cycle in which the queue holds a head
after the edge. It takes the step from the queue's own entry, so a wrong
step stored with a reply is not caught here. The age of an empty queue is
not compared, because no request uses it. Note that the queue loads the
epoch end of the cycle there, not 0. Each run ends by logging how many
queue cycles and pops the age check compared and how many requesting pairs
the pick check saw. The run fails if either check compared nothing.

.. list-table:: Checks inside the design in this commit's runs
   :header-rows: 1

   * - Run
     - Queue cycles compared
     - Pops with a reply behind
     - Of these, at 63 with an epoch end and a step of 0
     - Requesting pairs
   * - ``test=merge``
     - 5,104,085
     - 723,686
     - 7
     - 15,415,592
   * - the other eleven
     - 2,921 to 35,058 each
     - 0 to 785 each
     - 0
     - 0 to 64,852 each

Each check was seen to fail on a copy of the RTL with one planted fault.
``make bench-bad-age`` and ``make bench-bad-order`` apply the patch, build
the bench on the copy and run ``test=merge``, and they fail unless the run
fails on that check:

- ``tests/cases/old_age_rule.patch`` puts back the age rule of commit
  7c6831b, in which a pop that takes the age past 63 gives 0.
  The merge run fails just after its held-link window for link 0, at the
  first such pop of the run::

      BENCH FAIL: link 0: head age 0, expected 63 from age 63, epoch end 1
      and step 0 (cycle 188645, ring cycle 35352, 176759.896 ns)

- ``tests/cases/rank_not_inverted.patch`` drops the inversion of the rank
  bit where a higher link is compared with a lower one, so that on equal
  ages both links or neither are ahead. The merge run fails at cycle 68,
  the first in which all eight links request bank 2 with equal ages and
  equal counts. Every one of the 28 pairs has both bits set, and the bank
  has no winner. The first of the 29 lines is::

      BENCH FAIL: links 0 and 1: ahead bits 1 and 1 (ages 0 and 0, request
      11111111) (cycle 68, ring cycle 13, 63.247 ns)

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
       full queue and recovery, limits 0 and 255, returns on a link at
       limit 0 before its replies
   * - ``test=merge``
     - links 0, 9 ... 63 beats behind, then throughput with credits
       flowing, and throughput after unequal pauses under masks of any
       value, of six to eight links, of all eight and of every link but 5,
       in short windows and in late, long ones, with each link held in
       turn while no mask names it, and in the late windows of 28 draws
       that the testbench generates (see below)
   * - ``test=multicast``
     - exact per-reply delay of 5, all-eight masks at full rate, a low limit
   * - ``test=random``, seed 1
     - random masks, gaps, limits, delays, holds, resets and ring traffic
   * - ``test=random``, seed 2, ``test_mode=1``
     - the same with ``test_mode`` held at 1 and ``scan_en`` at 0, so that
       every reset follows its pin, and with two more checks: ``eg_valid``
       must be 0 at the first edge of a core reset, and ``in_ready`` and
       ``eg_valid`` must be 0 by 0.05 ns after ``rst_n`` falls
   * - ``test=model_bypass``, ``model_resets``, ``model_ring_reset``
     - the counterexamples of the protocol models (:doc:`model_check`)
   * - ``test=lines``
     - every line of both bank pairs in use in turn, with the fallback to the
       other pair, then links 4 to 7 running through the last two lines
       while links 0 to 3 hold 126. The bank pair segments and the last
       part leave a gap before each second beat, so that ``in_ready`` falls
       while a second beat is due. With ``+known_miss`` the run goes on
       with the known shortfall (see below)

``make bench`` runs them with the project's SRAM and clock-gate models. All
twelve take about 11 s together, 9.7 s of it in the merge run, of which the
generated draws take about 6 s. The three ``sparse_other`` draws kept for
mutant 18 add about 1 s to that (each takes 0.42 to 0.47 s when it is run
alone on a loaded machine, start-up included), and the known shortfall adds
about 0.4 s to the lines run. The checks inside the design add under 1% of
the instructions executed (counted with Valgrind's cachegrind: 0.9% on
``slow`` draw 1, 0.5% on the lines run and 0.6% on random seed 1). Times on
a loaded machine vary by more than that from one run of the same build to
the next (11.3 to 16.1 s for the merge run).

The sign-off command accepts at most twelve runs, so the test mode run takes
the second random seed rather than a run of its own. For the same reason the
unequal pauses and the held links extend the merge run, the returns on a
link at limit 0 extend the errors run, and the known shortfall extends the
lines run. A case file cannot follow another run, because its epochs count
from power-up, but a draw makes its own. The interface defines no behaviour for
``test_mode`` = 1 beyond the bypass of the reset synchronizers.
The run therefore checks what the bypass implies, and it also expects the rest
of the engine to behave as in functional mode. Note that the limit load still
holds ``in_ready`` at 0 after ``rst_n`` rises (for 40 to 44 edges in the
sign-off run described below), so the two edges that the bypass saves are not
checked at the ports.

Throughput after unequal pauses
-------------------------------

After its first check, the merge run holds the links' credits for times of
their own and then measures whether the links merge again. Every receiver
returns each credit at the second edge after the edge that presents the beat,
the limits are at their reset value of 16, and the source offers a beat in
every cycle. The masks come from three styles:

- any value from 0 to 255, three patterns
- all links but zero, one or two chosen at random, four patterns
- all eight links, three patterns

For each pattern the traffic runs for 300 cycles, every link's credits are
then held at once, and each link is released after its own pause. The first
pattern of each style is fixed (links 0, 2 and 7 held for 559, 247 and 534
cycles under any value, and links 0 to 7 held for 30, 65, 19, 14, 60, 31, 16
and 49 cycles under the other two). The second holds every link for 10 to 70
cycles and the rest hold each link for 100 to 600 cycles or not at all, drawn
from the run's seed. The links get 1,000 cycles to settle after the last
release, and the run then counts the beats accepted in the next 4,000 cycles.
A window with fewer than 4,000 beats fails the run. Every pattern is measured
before the run fails, so the log gives the rate of each window, and the
deliveries that each link still has waiting at the end of the window show
whether the links merged.

Links that stay apart after the pauses may cost only a stall now and then,
which a short window soon after the release can miss. Four more patterns are
therefore measured from 4,000 to 20,000 cycles after the last release, with
the same warm-up, receivers, limits and source, and with every hold counted
from the same cycle. A window with fewer than 16,000 beats fails the run like
a short one. For each window the log also gives the 1,000 cycles with the
fewest beats, and where they start, so that you can see whether the stalls
die out. The four patterns would exceed the beat limit of one case file, so
their stimulus is in ``merge_long_1`` and ``merge_long_2``, two patterns to a
file. The run loads each file once the engine has drained the one before, and
the scoreboard checks every beat of both.

.. list-table:: Late windows
   :header-rows: 1

   * - Masks
     - Links 0 to 7 held for (cycles)
   * - six to eight links
     - 36, 48, 60, 72, 84, 96, 108, 120
   * - six to eight links
     - 380, 40, 400, 60, 420, 80, 440, 100
   * - any value
     - 380, 40, 400, 60, 420, 80, 440, 100
   * - all eight
     - 36, 48, 60, 72, 84, 96, 108, 120

Two more patterns are measured because small changes of ``in_ready`` or of
the queue limit lock the links in them at a fixed fraction of the rate.
Their stimulus is in ``merge_lock``, one pattern to a segment, and the run
loads it after ``merge_long_2``. The warm-up, receivers, limits and source
are as above. In the first pattern link 5 is added to each reply with a
chance of 6%, drawn per reply.

.. list-table:: Lock windows
   :header-rows: 1

   * - Masks
     - Links 0 to 7 held for (cycles)
     - Window (cycles after the release)
   * - every link but 5, link 5 in 6% of the replies
     - 594, 219, 0, 0, 568, 465, 86, 596
     - 1,000 to 17,000
   * - all eight
     - 380, 40, 400, 60, 420, 80, 440, 100
     - 4,000 to 20,000

A window with fewer than 16,000 beats fails the run, and the log gives its
worst 1,000 cycles like the late windows. Each window fails on one of two
variants of the RTL, run with the testbench of this commit:

.. list-table:: Beats per cycle in the lock windows
   :header-rows: 1

   * - RTL
     - Every link but 5
     - All eight
   * - commit 624f0dc, whose ``in_ready`` counted the beat at the coming
       edge as a first beat
     - 0.5000
     - 1.0000
   * - this commit, with ``LIMIT`` in ``mfe_ptr_queue.sv`` set to all 66
       replies of a queue
     - 0.8000
     - 0.8000
   * - this commit
     - 1.0000
     - 1.0000

In both failing runs the worst 1,000 cycles gave the same rate as the whole
window, so the links stay locked. The second variant also fails the short
all-eight window with holds of 139, 105, 0, 199, 0, 0, 343 and 0 cycles
(0.8000).

A link whose credits are held must not slow the others while no mask names
it, because its replies only wait in its queue (:doc:`interface`, Egress
links). The merge run therefore holds each link in turn with four replies in
its queue and requires 1,500 beats in 1,500 cycles of masks without it. A
sparse-link pattern follows a core reset, which fixes the order in which
lines are handed out. Link 5 is named in a quarter of the first 250 replies,
masks of six to eight links follow, links 5 and 6 are held for 550 and 350
cycles, and the rate is measured as in a short window (case file
``merge_held``).

Late windows of generated draws
-------------------------------

The merge run ends with 28 more late windows, whose stimulus the testbench
generates itself, because case files would take about 3.5 MB for each
window. Each window is one draw of one of the kinds below. The core is
reset before each draw, so that its rate depends on its kind and number
alone and not on the draws before it. The conditions are those of the
late windows above. The source offers a beat in every cycle, the limits
are at their reset value of 16, and every receiver returns each credit at
the second edge after the edge that presents the beat. The holds start 300
cycles after the traffic, all from the same cycle, and the release is the
end of the last hold. The window counts the beats accepted from 4,000 to
20,000 cycles after the release, and a window with fewer than 16,000 beats
fails the run. Every draw is measured before the run fails, and the log
gives the worst 1,000 cycles of each.

.. list-table:: Kinds of draw
   :header-rows: 1

   * - Kind (``+draw``)
     - Masks
     - Holds (cycles)
   * - ``sparse_5``
     - the first 250 replies name every link but 5, and link 5 as well
       with a chance of 25%, and the later replies six to eight links
     - link 5 for 550 and link 6 for 350
   * - ``sparse_other``
     - as ``sparse_5``, with a link L other than 5 named with a chance of
       10% to 30% (L and the chance drawn)
     - L for 300 to 700 and one other link for 200 to 500
   * - ``seven``
     - every link but 5, with link 5 added with a chance of 6% and one of
       the other seven left out with a chance of 1%
     - links 0 to 7 for 594, 219, 0, 0, 568, 465, 86 and 596
   * - ``old_head``
     - 150 replies of six to eight links, then 40 to 60 replies of all
       eight, then every link but the held one until 10 to 60 replies after
       its release, then six to eight links again
     - one link for 660 to 760
   * - ``slow``
     - six to eight links
     - every link for 20 to 420, each drawn

Masks of six to eight links leave out none, one or two links, each count
equally likely, and the links left out are drawn at random. In the old-head
draws kept, the head reply of the held link is 345 to 373 replies old at its
release, well past 63 epochs. The masks after the hold depend on where the
release falls in the reply stream, so the testbench makes each reply just
before the source offers its first beat. The release is counted as the
number of replies whose first beat has been accepted by then.

Draw ``n`` of kind ``k`` (the kinds numbered 1 to 5 in the order of the
table) seeds two xorshift generators from a hash of 65,536 k + n, one for
the pattern and the masks and one for data and tags. The numbers that the
run keeps follow a rule that was fixed before any draw was run. It keeps
``sparse_5`` draws 1 to 8, ``sparse_other`` 1 to 4 and ``seven`` 1 to 4. Of
``old_head`` and ``slow`` it keeps draws 1 and 2, and then, in order of
number, at most four and three of the draws 1 to 500 that fall short on the
RTL of commit 7c6831b. That screen found eight old-head draws (110, 192,
361, 391, 411, 422, 459 and 489) and one slow draw (265), so the run keeps
old-head draws 1, 2, 110, 192, 361 and 391 and slow draws 1, 2 and 265.
It also keeps ``sparse_other`` draws 11, 49 and 51, the three of the draws 1
to 90 that fall short with mutant 18 of the sign-off draw (see Coverage and
mutants). You can run one draw alone, with the same figure as in the merge
run::

    build/bench/obj/mfe_tb +test=draw +draw=old_head +seed=110 +period_ns=0.937

Every reply of a draw is a whole two-beat reply with a nonzero mask, so the
expected deliveries of a link are both beats of every reply that names it,
in order. The testbench writes each reply into its stimulus and expected
memories with the fields of a case file, and gives each link's deliveries a
region of 65,536 entries. The scoreboard therefore checks the data, tag,
``eg_last`` and order of every delivered beat as it does for a case file,
and the event counters are compared after the last draw. With the tag of
link 0's first beat of reply 1,000 changed in the expected memory (a copy
of the testbench, not kept), ``seven`` draw 1 fails at that beat::

    BENCH FAIL: link 0: expected beat 2000 (tag 984, last 0, data word 7
    eba5a641), got tag 985, last 0, word 7 eba5a641

The generator is not checked against the reference model, which has no
such kinds.

.. list-table:: Beats per cycle in the late windows of the draws
   :header-rows: 1

   * - Draw
     - Drawn pattern
     - This commit
     - Commit 7c6831b
     - Worst 1,000 cycles on 7c6831b
   * - ``sparse_5`` 1, 2
     -
     - 1.0000
     - 1.0000
     - 1.0000
   * - ``sparse_5`` 3
     -
     - 1.0000
     - 0.9782
     - 0.9460 from 12,288
   * - ``sparse_5`` 4 to 8
     -
     - 1.0000
     - 1.0000
     - 1.0000
   * - ``sparse_other`` 1
     - link 4 in 20%, links 4 and 5 held for 418 and 452
     - 1.0000
     - 1.0000
     - 1.0000
   * - ``sparse_other`` 2
     - link 3 in 23%, links 3 and 0 held for 517 and 311
     - 1.0000
     - 0.9432
     - 0.8990 from 6,581
   * - ``sparse_other`` 3
     - link 4 in 29%, links 4 and 3 held for 558 and 251
     - 1.0000
     - 1.0000
     - 1.0000
   * - ``sparse_other`` 4
     - link 7 in 17%, links 7 and 5 held for 543 and 406
     - 1.0000
     - 1.0000
     - 1.0000
   * - ``sparse_other`` 11
     - link 0 in 21%, links 0 and 3 held for 329 and 216
     - 1.0000
     - not run
     - not run
   * - ``sparse_other`` 49
     - link 3 in 30%, links 3 and 1 held for 581 and 424
     - 1.0000
     - not run
     - not run
   * - ``sparse_other`` 51
     - link 6 in 11%, links 6 and 7 held for 614 and 398
     - 1.0000
     - not run
     - not run
   * - ``seven`` 1
     -
     - 1.0000
     - 0.9980
     - 0.9950 from 14,676
   * - ``seven`` 2
     -
     - 1.0000
     - 0.9973
     - 0.9950 from 4,609
   * - ``seven`` 3
     -
     - 1.0000
     - 0.9987
     - 0.9960 from 16,000
   * - ``seven`` 4
     -
     - 1.0000
     - 0.9980
     - 0.9950 from 13,561
   * - ``old_head`` 1
     - link 4 held for 697, 57 all-eight, 26 after the release
     - 1.0000
     - 1.0000
     - 1.0000
   * - ``old_head`` 2
     - link 5 held for 751, 55 all-eight, 57 after the release
     - 1.0000
     - 1.0000
     - 1.0000
   * - ``old_head`` 110
     - link 1 held for 754, 56 all-eight, 13 after the release
     - 1.0000
     - 0.9305
     - 0.8930 from 10,628
   * - ``old_head`` 192
     - link 2 held for 757, 55 all-eight, 18 after the release
     - 1.0000
     - 0.9320
     - 0.8800 from 7,374
   * - ``old_head`` 361
     - link 3 held for 738, 53 all-eight, 14 after the release
     - 1.0000
     - 0.9403
     - 0.8800 from 9,203
   * - ``old_head`` 391
     - link 2 held for 746, 48 all-eight, 21 after the release
     - 1.0000
     - 0.9402
     - 0.8800 from 17,632
   * - ``slow`` 1
     - 201, 112, 293, 166, 24, 269, 184, 96
     - 1.0000
     - 1.0000
     - 1.0000
   * - ``slow`` 2
     - 203, 217, 364, 23, 127, 26, 67, 110
     - 1.0000
     - 1.0000
     - 1.0000
   * - ``slow`` 265
     - 361, 383, 98, 74, 91, 369, 76, 148
     - 1.0000
     - 0.9988
     - 0.9880 from 8,299

The worst 1,000 cycles are given in cycles after the release. On this
commit's RTL the worst 1,000 cycles of every draw are at 1.0000 as well. The
``sparse_other`` draws 11, 49 and 51 were not run on commit 7c6831b. On
commit 7c6831b, 11 of the other 25 windows fall short and the merge run fails
with their list, while every older window of the merge run passes there.
In ten of these windows the worst 1,000 cycles hold only a small part of
the missing beats, so the stalls go on through the window. In slow draw 265
they hold 12 of about 19.

Draws 1 to 500 of every kind were also run alone on this commit's RTL, and
draws 1 to 100 of the first three kinds on commit 7c6831b:

.. list-table:: Draws below one beat per cycle
   :header-rows: 1

   * - Kind
     - This commit (of 500)
     - Commit 7c6831b
   * - ``sparse_5``
     - 0
     - 23 of 100
   * - ``sparse_other``
     - 0
     - 21 of 100
   * - ``seven``
     - 1
     - 96 of 100
   * - ``old_head``
     - 0
     - 8 of 500
   * - ``slow``
     - 0
     - 1 of 500

One shortfall of this commit's RTL is known. ``seven`` draw 81 gives
0.9981 beats per cycle, and its worst 1,000 cycles, from 4,315 cycles after
the release, give 0.9700 and hold nearly all of the missing beats. The
stalls there end about 5,300 cycles after the release. Every run must pass
for the mutant draw, so this window must not fail a run. The lines run
measures it after its own checks when it is given ``+known_miss``, as
design.json does, and you can run it alone with ``+test=known_miss``. It
runs the draw like any other, with the scoreboard and the event counters,
and prints ``FIGURE known_miss_beats_per_cycle`` instead of failing on the
rate. The sign-off goal ``bench_known_miss_beats_per_cycle`` (at least 1.0)
fails on it, and the row of that goal stays in the pending list until the
window reaches one beat per cycle. The sparse-link
shortfall of :doc:`design_review`, row U6, which fell on four of twelve
draws with the RTL of commit 0f6f49d (run record *Ingress ready and the lock
at half rate*), no longer appears, and the ``sparse_5`` and ``sparse_other``
draws cover it. The lock of row U5 is the first lock window above.

Coverage and mutants
--------------------

The sign-off command measures coverage and draws mutants. The figures below
come from ``signoff run signoff/mfe.toml --only
lock,design,bench,coverage,mutants`` on this commit's RTL and testbench.
Every run passed. The runs reached 619 of 619 lines and 205 of 206
branches. The branch not reached is the arm of the age update in
``mfe_ptr_queue.sv`` that gives 0 when a pop's step is larger than the age.
The age rule cannot lead there, because a head's age is never below the
step of the entry behind it. The held-link windows of the merge run hold a
head past 63 epochs, so the age saturation is reached.

The test mode run reaches both arms of the ``test_mode`` bypass of every
``mfe_reset_sync``, so no line or branch is excluded from coverage.

.. list-table:: Mutants caught
   :header-rows: 1

   * - Testbench
     - Over all modules
     - In control logic
     - Survivors
   * - commit 2dd3482
     - 29 of 30
     - 19 of 20
     - 18, 97
   * - this commit
     - 30 of 30
     - 19 of 20
     - 97

Two more mutants were set aside by the command's rule, which takes out
changes of a RAM's idle pins, unused reads, the order of words or scan mode,
and redrawn: 16 (an address pin of a queue macro inverted) and 26
(``win[3]`` stuck at 1 in ``bank_read``).

Mutant 18 holds bit 1 of link 5's ``tail_step_q`` at 0
(``mfe_ptr_queue.sv``). Every reply that enters link 5's queue behind two
others then keeps a step of 2 or 3 as 0 or 1, so the head age falls by
less when the head moves on, and link 5 reads older than it is until its
queue empties. An earlier run of the same draw was answered by the
held-link windows and the sparse-link pattern, which no longer catch it on
this RTL. Under masks of six to eight links at one beat per cycle, link 5
is named in most replies and its queue seldom empties. The error then
grows with each reply of link 5 that follows two or more epoch ends, and
link 5 wins conflicts against links that are older. In three
``sparse_other`` draws the links behind it stay apart for the whole late
window. At its end the links have 94 to 130 deliveries waiting, against 2
to 8 on this RTL, and link 5 has the fewest in two of the three draws. The
merge run now keeps these three draws, and with the mutant it fails at the
end of the draws::

    BENCH FAIL: rate in the late windows of the draws; sparse link 0 in 21%
    (draw 11) masks, links held for 329 0 0 216 0 0 0 0 cycles: 0.9719 beats
    per cycle from 4000 to 20000 cycles after the release, worst 1000 cycles
    0.9220 from 18865 after the release; ...

.. list-table:: Beats per cycle in the late windows with mutant 18
   :header-rows: 1

   * - Draw
     - This RTL
     - With mutant 18
     - Worst 1,000 cycles with mutant 18
   * - ``sparse_other`` 11
     - 1.0000
     - 0.9719
     - 0.9220 from 18,865
   * - ``sparse_other`` 49
     - 1.0000
     - 0.9371
     - 0.8960 from 17,666
   * - ``sparse_other`` 51
     - 1.0000
     - 0.9573
     - 0.8950 from 16,818

The three draws are those of ``sparse_other`` draws 1 to 90 that fall short
with the mutant, on a copy of the RTL in the build folder in which link 5's
tail register keeps bit 1 of its step at 0. The same copy gave 1.0000 in every
``old_head`` draw of 1 to 90 and every ``seven`` draw of 1 to 100, and it
raised ``seven`` draw 81 from 0.9981 to 1.0000. The sign-off command's own
mutant build (``+signoff_mutant=18``) fails the merge run with the same
line.

Windows in which link 5 is named in every 8th to 12th reply, so that its
steps are 2 or 3, were tried first, in a trial kind of draw that was not
kept. Link 5 and one other link were held for 100 to 2,000 cycles, and masks
of six to eight links or of all eight followed. Of 474 such windows, 10
gave a different rate with the mutant from the release on, 9 of them a
higher one. The 228 windows that were also measured from 1,000 or 4,000
cycles after the release gave the same rate with and without it. Link 5
catches up there within a few hundred cycles and its queue empties, which
clears the error.

Mutant 97 (bank 0's ``read_sampled_q`` stuck at 1) and mutant 26 change no
port in any cycle, so no test at the ports can catch them:

- ``mfe_alloc.sv``, ``win[3]`` stuck at 1 in ``bank_read``: bank 1 does an
  extra read whenever link 3's head points at it. The read address still
  comes from the real winner, a write still takes the port first, and the
  extra data lands in the read-data flops after the real data has been used.
  Only power changes.
- ``mfe_bank.sv``, bank 0's ``read_sampled_q`` stuck at 1: this flop only
  enables the read-data clock gate, so the flops load every cycle instead of
  only after a read. A link's egress data flops load from bank 0 only three
  edges after a grant that read it, and a granted bank is never written in
  that cycle, so every read is still captured at the same edge and used
  before the next load.

Mutant 99, ``!ready_q`` stuck at 0 in ``second_due`` (``mfe_ingress.sv``),
holds ``in_ready`` at 0 for a due second beat until a line and queue room
are free again. It changes neither the rate of any merge window nor any
delivery, and it survived earlier runs of the draw for that reason. The
check of the rise of ``in_ready`` for a due second beat now catches it in
the lines run, at the first reply of the bank pair segments whose first
beat takes the last free line::

    BENCH FAIL: in_ready is 0 for a second cycle while the second beat of the
    reply of beat 1874 of case lines is due (cycle 2658, ring cycle 498,
    2490.077 ns)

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
       orientation, chains, routing layers, and on the routed layout the
       pitch of each rail's M8 and M9 straps
     - a bank turned to R90 (``tests/cases/rotate_macro.tcl``), and on
       the routed layout the middle M8 strap of VDD removed
       (``tests/cases/remove_m8_straps.tcl``, ``make check-floorplan-bad-grid``)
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
     - ``make model-bad`` plants thirteen bugs
   * - ``make bench-bad-age``, ``bench-bad-order``
     - the checks inside the design fail the merge run on a planted fault
     - ``tests/cases/old_age_rule.patch`` and
       ``tests/cases/rank_not_inverted.patch`` (see Checks inside the
       design)

In the clean run of commit 0f6f49d with its ECO rounds and port timing ECO
(``make signoff`` at commit cf90818, its own checks on the final netlist and
database) every check above that it runs passed, and the bad inputs of the
size, M8 strap, scan, four-state and abstract checks failed as they must:
52,056 placed standard cells (+8.4%), SLVT 1,492 of 52,068 instances (2.9%),
the scan shift simulation through 16 chains (8,343 flops, 10,009 bits, no
mismatch), the four-state run (437 edges, no unknown control output) and
the timing abstract against flat timing at SS, TT and FF (worst 2.41, 2.24
and 2.17 ps, at ``eg_data[1095]``, ``eg_data[283]`` and ``eg_data[2002]``).
