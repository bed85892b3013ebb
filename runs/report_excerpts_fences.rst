Report excerpts of the fenced layout
====================================

Short excerpts of the reports behind ``runs/signoff_fences.rst``: the
sign-off of the routed layout of commit bafa205 without its ECO round
(``make signoff ECO=0``, ``build/signoff/mfe``), and the clean-checkout
run's own logs (``build/flow/logs``). The clean run's sign-off after its
ECO round is summed up in ``runs/signoff_fences.rst``.

Worst paths by mode and corner
------------------------------

The worst path of each timing item, as sign-off's slack check gives it
(ns)::

    setup/func/SS          -0.009388  g_link[5].u_queue.head_bank_q[3]$_DFFE_PP_/QN to u_mask_table.mask_q[493]$_SDFF_PN0_/D (15 endpoints)
    output_setup/func/SS   -0.012476  u_core_reset.sync_q$_DFF_PN0_/QN to eg_valid[1] (1 endpoint)
    setup/func/TT          +0.12884   in_data[246] to u_ingress.beat_data_q[246]$_DFF_P_/D
    setup/func/FF          +0.15583   the same path
    hold/func/SS           -0.014526  scan_in[9] to g_bank[1].u_bank.read_data_q[40]$_DFF_P_/SI (8 endpoints)
    hold/func/TT           -0.015632  in_data[127] to u_ingress.beat_data_q[127]$_DFF_P_/D (9 endpoints)
    hold/func/FF           -0.021706  the same path (123 endpoints)
    output_hold/func/FF    +0.027151  g_egress[2].u_egress.data_q[131]$_DFF_P_/QN to eg_data[643]
    setup/shift/SS         +0.62404   u_events.snapshot[422]$_DFF_P_/QN to u_ring.ring_out_data[6]$_DFF_P_/D
    removal/shift/FF       +0.003237  rst_n to u_core_reset.meta_q$_DFF_PN0_/RESETN
    hold/shift/SS          -0.014526  as in func (8 endpoints)
    hold/shift/FF          -0.021706  as in func (123 endpoints)

Global route congestion
-----------------------

From the global route stage's final report (12% derate on M2 to M7)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              663079        245034           36.95%             0 /  0 /  0
    M3              898654        284884           31.70%             0 /  0 /  0
    M4              657938        229273           34.85%             0 /  0 /  0
    M5              706799        166242           23.52%             0 /  0 /  0
    M6              549630        161283           29.34%             0 /  0 /  0
    M7              584234         42355            7.25%             0 /  0 /  0
    Total          4060334       1129071           27.81%             0 /  0 /  0

Detailed route and DRC
----------------------

The router's last marker (``build/flow/reports/route_drc.rpt``)::

    violation type: Short
        srcs: net:_04087_ net:VDD
        bbox = (170.0070, 127.6930) - (170.0100, 127.7270) on Layer M3

Sign-off::

    PASS  drc          3 of 3 items passed
    FAIL  routing      4 of 6 items passed
            fail shorts: 1 shorts: VDD to _04087_ on M3 at 170.008 127.710 um
    FAIL  lvs          6 of 7 items passed
            fail shorts: 1 shorts: VDD to _04087_

IR drop
-------

::

    ir drop/VDD  1.8891 % (at most 3), 13.2 mV at g_link[2].u_queue.u_sram.u_macro (90.693, 46.512)
    ir drop/VSS  1.464 % (at most 3), 10.2 mV at macro_clock_buffer_5 (95.769, 63.18)
