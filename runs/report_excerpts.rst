Report excerpts of the first routed layout
==========================================

Short excerpts of the reports behind ``runs/signoff.rst``, from
``build/signoff/mfe`` (sign-off) and ``build/flow`` (the flow's own logs).

Worst paths by mode and corner
------------------------------

The worst setup and hold path of each mode and corner, as sign-off's slack
check gives them (ns)::

    setup/func/SS         -0.028865  g_link[6].u_credit.credit_ok_q$_SDFF_PN0_/QN to g_link[7].u_queue.head_addr_q[4]$_DFFE_PP_/D (67 endpoints)
    output_setup/func/SS  -0.002733  u_core_reset.sync_q$_DFF_PN0_/QN to in_ready (1 endpoint)
    hold/func/SS          -0.034762  g_egress[0].u_egress.tag_q[8]$_DFF_P_/QN to g_egress[1].u_egress.tag_q[7]$_DFF_P_/SI (8 endpoints)
    hold/func/TT          -0.046352  the same path (49 endpoints)
    hold/func/FF          -0.052792  g_link[0].u_queue.read_ptr_q[5]$_SDFFE_PN0P_/QN to g_egress[1].u_egress.tag_q[9]$_DFF_P_/SI (221 endpoints)
    removal/shift/SS      -0.009512  rst_n to u_core_reset.sync_q$_DFF_PN0_/RESETN (2 of 4 endpoints)
    hold/shift/SS         -0.034762  as in func (9 endpoints)
    hold/shift/FF         -0.052792  as in func (221 endpoints)

The first path in each of the sign-off's reports (timing/MODE/CORNER):

    func   SS  setup      -2.7 ps  u_core_reset.sync_q$_DFF_PN0_ -> in_ready
    func   TT  setup      68.2 ps  u_core_reset.sync_q$_DFF_PN0_ -> in_ready
    func   FF  setup     105.2 ps  u_core_reset.sync_q$_DFF_PN0_ -> in_ready
    shift  SS  setup    7338.3 ps  rst_n -> u_core_reset.meta_q$_DFF_PN0_
    shift  FF  setup    7367.5 ps  rst_n -> u_core_reset.meta_q$_DFF_PN0_
    shift  FF  hold        7.5 ps  ring_rst_n -> u_ring.u_reset_sync.sync_q$_DFF_PN0_

Congestion
----------

Global route at a 12% derate (``build/flow/logs/9_global_route.log``)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              662524        245427           37.04%             0 /  0 /  0
    M3              898654        262375           29.20%             0 /  0 /  0
    M4              657938        238040           36.18%             0 /  0 /  0
    M5              706799        256923           36.35%             0 /  0 /  0
    M6              549630        189727           34.52%             0 /  0 /  0
    M7              586497        149323           25.46%             0 /  0 /  0
    Total          4062042       1341815           33.03%             0 /  0 /  0

At a 25% derate the overflow was 427 after five rounds, 325 of it in the
channel between the queue columns (``runs/global_route.rst``).

Routing markers
---------------

The detailed router ended with none (``build/flow/logs/10_route.log``)::

    [INFO DRT-0199]   Number of violations = 0.
    detail route: 0 markers

The sign-off's own run of the router's checker and its trace of every net
agreed::

    PASS  routing      6 of 6 items passed, 1004 s

DRC and LVS
-----------

::

    PASS  drc          3 of 3 items passed, 1224 s
            note: the deck ran on 62 of the die's 308 windows; --seed draws others
            note: 32107 markers lie in 16 rules that stock blocks break too, and are not judged
    PASS  lvs          7 of 7 items passed, 706 s

IR drop
-------

Static drop at the workload's power, fed at the 15 M9 points of each rail::

    fail drop/VDD: 10.062 % (at most 3), 70.4 mV at g_link[6].u_queue.u_sram.u_macro (123.579, 46.512)
    fail drop/VSS: 6.1261 % (at most 3), 42.9 mV at g_link[6].u_queue.u_sram.u_macro (123.579, 46.512)
