Protocol model check
====================

Line ownership, per-link order and credit flow are the engine's main job, so
they are checked in two small Murphi models before the allocator, pointer
queue and mask table RTL. The reply message model (``mfe_message.m``) follows
replies, pointers, credits, the limit load and both resets as messages that
may come in any order. The allocation pipeline model (``mfe_pipeline.m``)
steps the allocation path edge by edge with all of its tables. Both live in
``model/murphi``. Each has the smallest size at which requests collide, with
two links and two banks (one pair, so beat 0 of every line is in bank 0 and
beat 1 in bank 1).

Running the models
------------------

You need the Debian package ``rumur`` (``apt-get install rumur``). Then run
``make model``. It turns each model into C with ``rumur``, compiles it with
``gcc -O2 -mcx16``, runs it with 4 threads and fails on the first finding.
Logs and checkers go to ``build/model``, or to the folder that you give as
``MODEL_BUILD`` on the make command line. The run is not part of CI.

``make model-bad`` plants each known bug of the table below through the
model's ``BUG`` constant and passes only if every checker reports the
expected finding. ``make model-free-pick`` reruns the pipeline model with
the per-bank pick left open, so that its safety results hold for any pick
rule. That run has no use for the head ages and keeps them at 0. It loads
the rank of the queue counts but never reads it, so its cover of a tie won
by the rank only shows that such a tie is reached.

Every model reaches a list of ``cover`` states (two heads on different lines
of one bank, one read granted to both links, a head held off by the write or
by the open line, a full queue, every line in use, and in the message model
a ring reset under traffic and in a limit load). The pipeline model also
reaches two heads on different lines of one bank with equal ages, and such a
pair that the rank gives to link 1 because its queue held more replies at
the last edge. A cover that is never reached fails the run, so that no check
passes for want of a collision.

Results
-------

Measured with 4 threads and rumur 2025.02.02 on a machine shared with other
runs (load average 8 to 16), so the run times are upper bounds.

.. list-table::
   :header-rows: 1

   * - Model
     - Size
     - States
     - Rules fired
     - Run time
   * - ``mfe_message``
     - 2 links, 2 banks, 3 lines, queue depth 2, credit limit 1 or 2, 4 tags
     - 448,480
     - 3,881,872
     - 51 s
   * - ``mfe_pipeline``
     - 2 links, 2 banks, 5 lines, head, next and 2 macro entries per link,
       2 credits per link, one reply per epoch, steps up to 1, ages up to 3,
       one rank bit
     - 428,577
     - 7,010,893
     - 227 s
   * - ``mfe_pipeline``, free pick
     - as above, ages held at 0
     - 141,980
     - 4,543,122
     - 150 s

Generating and compiling each checker takes 10 to 15 s more. The pipeline
model uses nearly four of the five minutes allowed for one model. Lines and
tags are scalarsets, so that states that differ only in their numbering are
stored once. Most of each run is the liveness proof. The pipeline model
without its liveness check took 45 s.

Reply message model
-------------------

A source offers replies of two beats with any mask, and after a core reset
it may present the rest of an interrupted reply with ``in_last`` set. A first
beat takes a free line, writes the mask row, and pushes {line, tag} to every
masked link in arrival order. Each beat waits in its bank's write stage, and
a bank with a pending write does no read in that step. A bank read picks the
oldest waiting reply among the heads on that bank that hold a credit, and
serves every head on that beat at once. The pick rule of the RTL is the
pipeline model's part. A link's last beat of a line clears
its mask bit, and the line is freed when the row is clear. Receivers hold
beats against the loaded limit and send returns that arrive later. The core
loads its limits from the ring through a four-phase handshake whose levels
pass through synchronizers, and the ring may write a limit or be reset at
any time.

Any message that the receiving state does not expect stops the run: a beat
out of framing, a write to a free line, a read of a beat not yet written,
data whose tag differs from the queue entry, a beat that the receiver's own
sequence does not expect, a beat without a credit, a push into a full queue,
or a limit sample without a stable acknowledge. The invariants hold the queue
and the receiver's sequence in step and keep the credits in use (counter,
receiver, returns in flight) within the limit. The liveness check requires
that from every state, with resets stopped for good, the core can reach
running with every owed copy delivered and every credit home. This is the
deadlock check.

Allocation pipeline model
-------------------------

One rule is one clock edge. Its parameters are the ingress beat (none,
``in_last`` 0 or 1), the mask, an ``eg_credit`` pulse per link, the answer of
a free choice of the open pick and the line that the next-line register loads. The
state holds every table of the allocation path:

.. list-table::
   :header-rows: 1

   * - Table
     - Modelled as
   * - capture flops, framing, open-line register
     - beat kind, mask, line of a second beat, and whether the open line's
       second beat has been captured
   * - write stage, banks
     - one beat written two edges after capture, a written flag per beat
   * - free bitmap, next-line register, free count
     - free bits, the register, and the count taken from both
   * - mask table
     - 2 bits per line, set at edge 1, cleared on a last-beat grant
   * - occupancy counts, epoch count, head ages, rank, pick order
     - replies waiting per link (head, next register and macro) for the
       queue room and the rank, the stored replies of the open epoch, the
       epochs since each link's last push, a step in every entry behind the
       head, the age of each head, one rank bit loaded at every edge from
       the replies waiting, and the order of the two links compared from the
       ages at every edge and from the rank on equal ages
   * - pointer queues
     - head (line, beat), next register, macro of 2 entries, read in flight
   * - grant flops, credit counters, ``in_ready``
     - as in the architecture, section Pipeline

The receivers take each beat at its read edge and check it against their own
sequence of lines. The run stops on a bank read and write at one edge, a read
of a beat not yet written, a line allocated while a copy or a read of it is
owed, a mask bit cleared twice, a beat out of order or repeated, a beat
without a credit, a first beat without a free line, or a push into a full
queue. The liveness check is the same as in the message model.

Five lines is the smallest count at which the queue room (4 per link), and
not the line count, stops ingress. The bypass counterexample below needs 4.

Decisions taken in the models
-----------------------------

Where the architecture leaves a choice, the models take the one below. The
RTL must take the same or show that it is equivalent.

.. list-table::
   :header-rows: 1

   * - Item
     - Decision
   * - queue refill
     - The macro is read one cycle ahead whenever the next register is empty
       or the head is on its second beat, and never in a cycle with a push or
       in the cycle in which the previous read lands. The read pointer moves
       only when the next register takes the data. Read data that lands on a
       full next register is dropped and read again later.
   * - queue push
     - A push goes into the head (empty queue, or the bypass), else into the
       next register when that is free and the macro is empty, else into the
       macro. The head takes pointers only from the next register and the
       push.
   * - macro empty
     - No entry stored and no read in flight (see the first counterexample).
   * - next-line register
     - Consumed at edge 1 by a stored first beat, and reloaded at that edge
       from the free bits registered before it. A zero-mask reply and a
       dropped beat take no line.
   * - retirement
     - A line whose mask row clears at an edge is free from that edge, one
       edge before its last read is issued. The model checks that no read of
       it is pending when it is allocated again and that no write reaches
       its bank at a read edge.
   * - ``in_ready``
     - Loaded with ``free + next-line - c >= 1`` and, for every link,
       ``occupancy + c(link) + 1 <= 65`` (4 in the model), all from
       registered state, where ``c`` is a stored first beat in the capture
       flops. It is also loaded with 1 while ``in_ready`` is 0 and a second
       beat is due.
   * - pick
     - Each bank serves the eligible head that no other eligible head of the
       bank is ahead of, and grants every head on that beat. Link ``j`` is
       ahead of link ``d`` when its head is older. On equal ages the link
       whose queue held more replies at the edge before goes first, and the
       lower index on equal counts. The ages are those of the same edge, so
       the rank is one edge older than the ages.
   * - head age
     - A pushed entry keeps as its step the epochs ended since the previous
       push to its link, up to ``STEP_MAX``. The age adds every epoch that
       ends, up to ``AGE_MAX``. On a pop it becomes the age plus the epoch
       end less the step of the entry that takes the head's place, held
       within 0 and ``AGE_MAX``, so a pop with a step of 0 in a cycle that
       ends an epoch at ``AGE_MAX`` keeps ``AGE_MAX``. A push into an empty
       queue starts it at 0, or at 1 when that reply ends an epoch. The
       model's head can stay empty for a cycle while the next entry is read
       from the macro. The age then goes on counting for that entry.
   * - framing
     - Decided when the beat is captured. The model checks the same outcome
       that the capture flops give one edge later.
   * - credit counter
     - ``count - grant + return``. A pulse before edge ``e`` is usable in the
       allocation cycle that starts at ``e``.
   * - limit load
     - Four-phase levels through synchronizers. The ring node copies the
       limits when it sees the request and raises its acknowledge, and holds
       the copy, which has no reset. The core samples at the edge where it
       first sees the acknowledge and repeats the load if it sees the ring's
       reset before the load ends.
   * - credit returns around a core reset
     - Ignored from the assertion of ``rst_n`` until the load ends. Every
       return sent before the reset must arrive before the load ends.
   * - source after a core reset
     - Reset with the core, or presents the rest of its reply with
       ``in_last`` set, which is dropped as a first beat.

One line and one queue entry cover the beat taken at the next edge and the
one after it, because framing never accepts two stored first beats at
consecutive edges. The pipeline model passes with this rule (see Results).
The model admits every reply its queue holds (4), while the RTL admits one
fewer than its 66. A lower limit only lowers ``in_ready``, and the model
does not check the limit of 65 on its own.

Counterexamples
---------------

Each was found in the plan as stated. The first four are kept in the models
as planted bugs, so that ``make model-bad`` shows them again. The fifth shows
as two covers of the message model that are both reached.

.. list-table::
   :header-rows: 1

   * - Case
     - Found by
     - Rule that followed
     - Test
   * - The head bypass sees the next register and the macro empty while the
       macro's last entry is being read. A pointer pushed at that edge goes
       into the head ahead of it and the link carries the replies out of
       order.
     - pipeline, bug 4
     - The macro counts as empty only with no entry and no read in flight.
     - ``model_bypass_read_in_flight.txt``
   * - A credit return sent just before a core reset arrives after the load
       has ended and the counter has fallen below the limit. It is counted,
       and the receiver gets more beats than it has room for. The drop at the
       limit does not catch it.
     - message, bug 5
     - Returns are ignored until the load ends, and the integration holds
       ``rst_n`` until every return sent before it has arrived.
     - ``model_credit_return_across_reset.txt``
   * - The core samples the ring's limit register itself. A ring write (or
       reset) between the acknowledge and the core's sample changes the data
       that the core is sampling.
     - message, bug 2
     - The ring node copies the limits when it sees the request. The copy
       has no reset, and a limit written during a load takes effect at the
       next core reset.
     - ``model_limit_write_during_load.txt``
   * - A link with limit 0, which the interface specification (section
       Egress links) allows, never releases its lines and queue entries.
       Once its queue is full, ``in_ready`` stays 0 for every link.
     - message, bug 6
     - Open. The specification must either state the stall or make a mask
       that names such a link a usage error.
     - ``model_limit_zero_link.txt``
   * - A ring reset during the limit load ends either with the limits sampled
       before it or with a repeated load of the reset values. The interface
       specification (section Resets) names only the second.
     - message, covers
     - The specification names both outcomes. ``in_ready`` rises after one
       complete load.
     - ``model_ring_reset_during_load.txt``

The tests are in ``tests/cases``. Each gives the model's sequence, the
replay as a sweep around it (the RTL's timing differs from the model's by a
few edges), and what the testbench must observe.

Planted bugs
------------

.. list-table::
   :header-rows: 1

   * - Model, bug
     - Change
     - Finding
   * - pipeline, 1
     - bank given to a read in the cycle it is written
     - bank read and written at one edge
   * - pipeline, 2
     - no open-line rule
     - beat read before it was written
   * - pipeline, 3
     - line freed when any link takes its last beat
     - line reused while a copy is owed
   * - pipeline, 4
     - macro read pointer moves at the read, bypass tests the pointers only
     - copy out of order or duplicated
   * - pipeline, 5
     - ``in_ready`` without the queue room term
     - push into a full queue
   * - pipeline, 6
     - no tie-break on equal ages, so each of two links with equal ages
       beats the other
     - liveness violated
   * - pipeline, 7
     - rank bit used by the higher link without inversion, so on equal ages
       both links are ahead of each other or neither is
     - two heads win one bank
   * - message, 1
     - no open-line rule
     - beat read before it was written
   * - message, 2
     - core samples the live limit register
     - limit changed while the core sampled it
   * - message, 3
     - no framing realignment on ``in_last``
     - first beat while the engine expects a second
   * - message, 4
     - a return beyond the limit is counted
     - credits in use never exceed the limit
   * - message, 5
     - load may end with a return still in flight
     - credits in use never exceed the limit
   * - message, 6
     - ring may write a limit of 0
     - liveness violated

The last ``make model-bad`` caught all thirteen in 8 min 7 s. Pipeline bug
6 takes 291 s of that and message bug 6 83 s, because a liveness finding
needs the whole state space. Pipeline bug 4 takes 25 s, and the other
findings come within 1 s.

With pipeline bug 6, both heads wait on their second beats, on different
lines of bank 1, and both ages are at 3. Each link is owed three replies and
every line is in use, so only the second beat of the open line can still be
taken. No grant is ever made. Ages at their limit stay equal whatever ends
later, and the bug leaves the rank unread, so nothing breaks the tie.

What the models leave out
-------------------------

- Bank counts other than one pair. The pair preference, the odd-count base
  rule and the one-cycle delay of base ``b + 1`` are not modelled.
- More than two links, so also the pick order among three or more (see Pick
  rule of the RTL), and real data and tag values. A line number (pipeline)
  or a tag (message) stands for the data.
- Throughput. Neither model measures one beat per cycle. The workload run of
  the testbench does.
- The pipeline model has no resets, no ring and no event counters. It folds
  the read-data and egress stages into the read edge, so a receiver takes
  each beat two edges early.
- The message model has no cycle timing. A bank grants and reads in one step,
  so reads in flight are the pipeline model's part. The write stage holds
  the next beat for its bank until written.
- The ring frames (hop counts, opcodes), the event counters and the snapshot
  handshake. The snapshot shares nothing with traffic but the core reset,
  so it would only multiply the state count.
- Metastability. A sample of changing data shows only as the finding above.
  The crossings themselves are for the clock-domain crossing check of
  sign-off.
- One credit limit is shared by both links, and the receivers always free
  their beats in the end.

Pick rule of the RTL
--------------------

The RTL serves first, in each bank, the link whose head is oldest. The
ingress counts stored replies (first beats with a non-zero mask) in epochs of
four. Each pointer-queue entry keeps its step in two spare bits of the
pointer macro, up to 3, and each queue keeps the age of its head in 6 bits,
up to 63, by the head age rule of Decisions taken in the models. The
allocator compares the ages in the cycle that uses them. On equal ages it
serves first the link whose queue held more replies at the last edge, and
the lower index on equal counts. One flop for each pair of links holds that
rank. It is loaded at every edge from the registered queue counts, so it is
one edge older than the ages.

An epoch of four replies is close to the whole model buffer of five lines,
so nearly every age would be 0 and the rank would decide nearly every pick.
The model therefore takes one stored reply per epoch (``EPOCH``), steps up
to 1 (``STEP_MAX``) and ages up to 3 (``AGE_MAX``). Every step is then 1,
because the push before an entry always ends an epoch. The order follows
arrival until a step or an age reaches its limit. A head behind a step at
its limit looks older than it is, and two heads can then tie, as replies of
one epoch tie in the RTL. Order and drain are proved for this rule with two
links. The free-pick run shows that every safety check holds whatever the
pick.

Because every step is 1, a pop never takes an age above ``AGE_MAX``. The
model keeps the age at ``AGE_MAX`` when a pop with a step of 0 meets an
epoch end at that age, as the RTL does at 63, but that case is not reached,
so the model cannot tell this rule from one that clears the age there. A
run with an invariant that every stored step is 1, and an error on any pop
above ``AGE_MAX``, found neither. Taken at 2 bits, the RTL's rule gives the
model's update for every age, epoch end and step.

Wider fields multiply the states of the liveness proof. With steps up to 2
and ages up to 3, the state search alone, without the liveness proof, took
573 s on one thread for 1,678,828 states. With steps up to 3 and ages up to
7, a run explored 9,699,858 states and was stopped after 30 minutes, in its
liveness proof.

Two replies per epoch (``EPOCH`` at 2) give steps of 0, and with them the
pop that keeps an age at ``AGE_MAX``. A run with an error on that pop hit it
after 870,797 states. Without the error, the state search alone, on 4
threads and without the liveness proof, had not ended after 5 minutes, at
2,850,000 states with more still queued. The model therefore stays at one
reply per epoch, and the kept age rests on the comparison of the two rules
above, not on a run of the model.

The model takes the order from the ages of the same edge, as the allocator
does. The earlier model, with the order registered one cycle behind the ages,
passed every check as well, so the model does not tell the two orders apart.
Their difference is one of throughput (``runs/bank_pick_order.rst``), which
the testbench measures.

The rank likewise only decides which of two links of equal age goes first,
and the free-pick run covers every such choice. In the model it shows as the
covered tie that link 1 wins by its queue count. Its purpose is again
throughput. Once the queues fill, ingress waits on the pops of the fullest
queue, and that link must not lose every conflict to a lower link of the
same age. A rank bit that the higher link uses without inverting it leaves
both links ahead of each other, or neither, and the model reports the second
as two heads that win one bank (pipeline bug 7).

The rank adds no states. The grant flops and the write stage record the
pops and the push of the last edge, so the counts of that edge follow from
the rest of the state. A run that kept the rank only in states whose next
pick reads it found exactly the states of the full model.

With two links the order is one comparison, and the rank is one bit. The
model leaves out the order among three or more links (a link ahead of one and
behind another, ties among several), epochs of more than one reply, steps of
0, 2 and 3, and ages beyond 3. The testbench runs the RTL's own rule with
all eight links: ``test=merge`` sets lags of 0, 9 ... 63 beats and requires
the links to settle and ingress to return to full rate, ``test=workload`` and
``test=multicast`` run all eight links under full and mixed masks,
``test=errors`` fills a queue and recovers, and ``test=random`` (seeds 1
and 2) holds credits on random links. Their scoreboards fail on any copy
lost, duplicated or reordered, and their watchdogs on a stall.

A trial of the pipeline model with three links and otherwise the same size
was stopped after 10 minutes, with 4.4 million states explored and 739,000
still queued, before its liveness proof had begun. The model is kept at two
links for that reason.
