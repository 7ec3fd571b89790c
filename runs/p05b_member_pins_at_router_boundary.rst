Member SRAM pins on a routing worker boundary
=============================================

The first detailed route of ``ecmp_partition`` stopped in its first pass. Every
failing net belonged to the west SRAM of the lower member pair, which is
mirrored so that its pins face the pair's channel:

.. code-block:: text

   Failed to find a path between pin u_member_table.g_pair\[0\].g_side\[0\].u_sram.u_macro/rd_out[0] and source aps:
   ( 616 107 3 ) (Idx) / ( 75810 1164 ) (coords)
   [ERROR DRT-0255] Maze Route cannot find path of net u_member_table.g_pair\[0\].g_side\[0\].u_sram.read_data\[0\] in worker of routeBox ( 71820 0 ) ( 75810 3990 ).

The router splits the die into workers of seven global-routing cells
(3.99 um). The macro's east edge, which holds its pins, was at 75.526 um, so the
pins ended 0.284 um short of the worker boundary at 75.81 um, and no path from
them to that boundary was found. The other mirrored macros (descriptors and
flowlet regfiles) end 0.2 to 2.2 um away from a boundary and routed.

The floorplan now moves the west macros of the member pairs east by whole
sites, narrowing the channel, until their pin edge is at least 0.4 um from a
worker boundary. With that outline the channel went from 12.0 to 11.25 um,
which still holds the address drivers and read registers between the 2 um
keep-outs. The outline changed again afterwards (see the record on the SRAM
rows), and there the pins end 2.1 um from a boundary, so the rule moves
nothing and the channel is 11.95 um.

.. list-table::
   :header-rows: 1

   * - Floorplan
     - West member x (um)
     - Pin edge to boundary (um)
     - Detailed route
   * - Channel 12.0 um
     - 58.81
     - 0.284 before
     - DRT-0255 on 6 nets in the first pass
   * - Channel narrowed to 11.25 um
     - 59.51
     - 0.418 after
     - first pass completed, no DRT-0255
