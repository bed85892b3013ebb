Hold buffers of the clock tree stage
====================================

The clean run of commit 02fbe46 (``make signoff`` from a clean checkout,
8 threads) inserted 1,659 hold buffers in its clock tree stage, against 579
in the layout of bafa205, and reached 53,053 placed standard cells at global
route, over the 52,800 that the project's size check allows. This record
finds where the buffers went, fixes the three causes in ``flow/cts.tcl``
(commit 9276b9f) and compares both stages on the same placed database. Every
figure is from the stage logs (``8_cts.log``, ``9_global_route.log``) or
from a count of the ``hold*`` instances in the written database, by the
register or gate that each chain of hold buffers ends at.

Where the buffers went
----------------------

Of the 1,660 hold buffers in ``8_cts.odb`` of 02fbe46, chains ending at the
gates in front of the bank macros' write-data pins held 724, chains in the
event counters 500, and chains into ``u_events.snapshot`` 98. The rest were
shift paths (``SI`` pins, 5 to 45 a group) and the ingress port registers
(``beat_mask_q``, ``beat_tag_q`` and their input buffers, about 60).

The stage log gives the three causes:

1. Macro lead. Each macro is hung on the tree 60 ps ahead of the registers
   that drive it, which gives its inputs their 50 ps of hold. The source net
   was the nearest on either side of the target, and the tree's levels lie
   30 to 60 ps apart, so three of the four banks came out 33 to 36 ps ahead::

     cts: g_bank\[1\].u_bank.u_sram.u_macro from clknet_2_0_0_clk_regs (190.9 ps), clocked at 271.6 ps, drivers at 307.7 ps, lead 36.1 ps

2. A gated branch clocked after the registers that feed it. The event
   snapshot copies all 512 counter bits on its own gated clock
   (``u_events.u_snapshot_gate``); its registers were clocked at 325.2 ps
   on average and the counters at 311.7 ps, so every copy path of one
   inverter needed a buffer or two.

3. Late ingress port registers. The inputs' minimum delay is 0 from the mean
   clock arrival. Four ``in_mask`` registers sat on a leaf buffer at the end
   of a 95 ps branch wire, 30 ps after the mean of 308.9 ps, and their input
   paths missed hold by 66.9 ps at SS before repair::

     clkbuf_leaf_345_clk_regs/Y (BUFx8_ASAP7_75t_L)   95.3   377.5 ^
     u_ingress.beat_mask_q[6]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

The fixes
---------

- Source pick. A source net later than the target now costs three times as
  much as an earlier one, the macro lead is 65 ps, and the first guess of the
  macro buffer's delay is 70 ps (it measured 70 to 80 ps). All four banks
  came out 65 to 84 ps ahead, one at 28.6 ps after its write gate had moved.
- Clock gates. Each clock gate whose registers are clocked after the
  registers that feed them is moved to an earlier tree net, so that its
  registers arrive 10 ps ahead of their drivers; the move is kept only where
  it makes the branch at least 5 ps earlier and leaves it within 40 ps of its
  drivers. The snapshot gate went from 325.2 ps to 293.8 ps, egress link 0's
  beat gate from 323.2 to 300.3 ps, and three bank write gates by 9 to 34 ps.
  Two egress gates were put back, because the nearest source made them later.
- Ingress port registers. Each leaf group of ingress port registers clocked
  after the mean gets a clock buffer of its own, kept only where it makes the
  group at least 5 ps earlier and leaves it no more than 38 ps ahead of the
  mean (the window for port registers is 46.85 ps). Six groups, 12 registers,
  were kept; the group of ``clknet_leaf_345`` went from 339.0 to 273.7 ps.

Before and after
----------------

Both runs start from the same ``7_place.odb`` (the clean run of 02fbe46),
8 threads. The run after the fix is the development run of the code of
9276b9f. Setup is at SS and hold at FF unless named.

.. list-table::
   :header-rows: 1

   * - Figure
     - 02fbe46
     - 9276b9f
   * - Tree stage, before repair: setup WNS / TNS (SS)
     - -55.1 / -8,899.3 ps
     - -58.9 / -9,838.5 ps
   * - Tree stage, before repair: hold WNS / TNS (FF)
     - -63.4 / -8,785.7 ps
     - -65.4 / -3,104.3 ps
   * - Tree stage, before repair: hold WNS / TNS (SS)
     - -66.9 / -2,188.3 ps
     - -73.2 / -2,038.1 ps
   * - Tree stage: hold buffers
     - 1,660
     - 413
   * - Tree stage: placed standard cells
     - 50,196
     - 48,957
   * - Tree stage, after repair: setup (SS), hold (FF)
     - +2.5 ps, -6.7 ps
     - +7.1 ps, -4.3 ps
   * - Global route, before repair: setup (SS), hold (FF), slew misses
     - -12.6 ps, -8.5 ps, 1,033
     - -20.8 ps, -12.9 ps, 1,090
   * - Global route: slew buffers, hold endpoints within the 10 ps margin
     - 934, 1,666
     - 959, 605
   * - Global route: hold buffers
     - 1,922
     - 8
   * - Global route, after repair: setup (SS), hold (FF), slew misses
     - +6.4 ps, -1.7 ps, 144
     - +20.1 ps, -12.0 ps, 74
   * - Global route: placed standard cells
     - 53,053 (over 52,800)
     - 50,561

At global route after the fix, the hold repair stopped after 8 buffers with
RSZ-0064 on the shift path into ``g_egress[1].u_egress.data_q[105]/SI``
(-12.0 ps at FF); the detailed route stage repairs hold again in a new
session.
