Queue macros off the grid
=========================

The first power grid on the full floorplan stopped at its connectivity check.
The queue macros of the east column (R0, pins on the west edge) had none of
their VSS pins joined::

    [WARNING PSM-0038] Unconnected shape on net VSS at (121.304um, 64.560um) - (126.718um, 64.656um), layer: M4.
    [WARNING PSM-0039] Unconnected instance g_link\[7\].u_queue.u_sram.u_macro/VSS at location (124.011um, 35.520um).
    [ERROR PSM-0069] Check connectivity failed on VSS.

Cause and fix
-------------

The grid then joined each macro's M4 supply pins only to the core's M5
straps, which come in pairs every 5.4 um. A queue macro is 5.51 um wide. In
the east column the VSS strap of one pair overlapped the macro's pins by only
16 nm at its west edge, and the VSS strap of the next pair fell on the
opposite edge, where pdngen removed its vias::

    [WARNING PDN-0110] No via inserted between M4 and M5 at (121.3040, 63.7920) - (121.3200, 63.8880) on VSS
    [WARNING PDN-0195] Removing 2 via(s) between M4 and M5 at (126.6590 um, 63.8400 um) for VSS

The macro grid now has M5 straps of its own, pairs every 2.16 um over each
macro, joined down to the M4 pins and up to the core's M6 straps. That puts
at least two pairs over every queue macro wherever it stands.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - core M5 only over the macros
     - connected
     - 4 macros unconnected
   * - macro M5 straps at 2.16 um
     - connected
     - connected

The drop across the grid and the spacing of its vias were not checked in this
run.
