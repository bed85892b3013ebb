Global route and its derate
===========================

``make global-route`` buffers ``scan_en`` (see ``runs/clock_tree.rst``) and
routes the signals on M2 to M7, with the clock nets on M4 to M7. The first
run derated every layer's capacity by 25%, close to the platform's own 0.25,
and could not remove its overflow. Each extra round took more than a minute,
and the overflow that the congestion reports gave fell only slowly:

.. list-table::
   :header-rows: 1

   * - Derate
     - Overflow after 5 rounds
     - After 10 rounds
     - Final
   * - 25%
     - 427 (320 vertical)
     - 141
     - stopped after 11 rounds
   * - 12%
     - 5
     - -
     - 0 after 6 rounds

Cause
-----

Summed over tiles of 20 by 15 um, 325 of the 427 units of overflow lay in
the centre, from x = 80 to 140 um and y = 45 to 75 um. That is the channel
of 27.3 um between the two columns of queue macros, whose pin edges face
each other, and which also holds most of the allocation loop. Most of the
rest sat in the channel between banks 0 and 1 (x = 40 to 60 um). The tiles
there list the queues' address and data nets and the banks' read data, so
the overflow comes from the macro pins and the logic packed between them,
not from long nets crossing the die.

Fix
---

The derate is 12% on every signal layer. No layer is then over 37% used and
none overflows::

    M2              662524        245427           37.04%             0 /  0 /  0
    M3              898654        262375           29.20%             0 /  0 /  0
    M4              657938        238040           36.18%             0 /  0 /  0
    M5              706799        256923           36.35%             0 /  0 /  0
    M6              549630        189727           34.52%             0 /  0 /  0
    M7              586497        149323           25.46%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 870248 um
    [INFO GRT-0303] Global routing runtime = 00:05:36

The lower derate leaves the detailed router less room in those two channels,
and its markers there are the first thing to read in ``runs/route.rst``. The
lasting cure is a lower placement density in the centre, which would redo
placement and is not tried here.

The 12% run was made with the stage's commands in a scratch folder, while the
25% run still went on, and its database and log were then taken as the
stage's own. The stage's script is exactly those commands.

Timing
------

No repair is made at this stage. The estimates after routing are::

    global route, before repair: slow, setup WNS -16.5 ps TNS -356.4 ps, hold WNS -9.6 ps TNS -20.5 ps
    global route, before repair: fast, setup WNS 109.3 ps TNS 0.0 ps, hold WNS -32.0 ps TNS -1100.3 ps
    global route, before repair: 386 slew, 0 capacitance, 0 fanout misses

They are left to the ECO round on the extracted wires, because the tree stage
met both corners on the placed estimates and a repair here would need
another incremental route with its overflow rounds.
