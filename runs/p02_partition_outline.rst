Partition outline from the macro stack
======================================

The floorplan first sized the core from the synthesized area alone, at 54 %
and an aspect of 1:1.1. With the RTL of that day (13,100 cells, 1,670 um2 of
cells and 5,337 um2 of macros) this gave a core of 108.5 x 118.8 um, and the
flowlet regfiles did not fit above the member pairs:

.. code-block:: text

   floorplan: 7006 um2 synthesized, core 108.54 x 118.80 um, die 110.70 x 129.60 um
   Error: floorplan.tcl, 10 floorplan: flowlet regfiles at y 84.24 overlap the member pairs below 90.72

The east column holds two member pairs (2 x 42 um) and the north regfiles
(33.6 um) one above the other, so the core must be at least 126 um high,
whatever the cell area. The floorplan now takes the height from that stack,
rounded up to the 2.16 um macro pitch, and the width from the area at 54 %.
The aspect then follows the cell area. It is 1:1.24 with the complete RTL and
comes back towards 1:1.1 as the cell area grows.

.. list-table::
   :header-rows: 1

   * - Outline
     - Core (um)
     - Utilization
     - Result
   * - 54 %, aspect 1:1.1
     - 108.54 x 118.80
     - 0.543
     - regfiles overlap the member pairs
   * - Height from the macro stack, width at 54 %
     - 102.60 x 127.44
     - 0.539
     - legal, 1:1.24

The top floorplan takes the partition size from its abstract, so it follows
this outline without a change.
