Top placement and the quality engine update path
================================================

``ecmp_top`` was placed from its synthesized netlist with the four partitions
as blocks, each read through the abstract LEF and the slow, fast and typical
timing models of the placed partition. The first floorplan put the partitions
on an 8.64 um grid in both axes, which is the common multiple of the track,
site and row pitches. With a partition 104.76 um wide that grid left channels
of 16.2 um, above the 12 um limit:

.. code-block:: text

   floorplan: die 503.28 x 164.16 um, partitions 104.76 x 129.60 um at a pitch of 120.96 um

Only the vertical layers (M5, M7) and the sites fix the x positions, so the
grid in x is now 1.728 um and stays 8.64 um in y. The channels are then
10.5 um:

.. code-block:: text

   floorplan: die 484.92 x 164.16 um, partitions 105.30 x 129.60 um at a pitch of 115.78 um
   floorplan: 564 of 564 south ports below their partition pins
   flow: 3_place: 16721 cells, 2229.7 um2 cell area, 6 macros, 55992.0 um2 macro area
   flow: 3_place: setup WNS -262.1 ps, TNS -141858.7 ps, hold WNS 1.1 ps

Every failing endpoint is in the quality engine. The worst path starts at the
depth state SRAM, whose read data goes straight into the average update and
the band compare in the same cycle:

.. code-block:: text

   239.8  u_quality_engine.u_depth.u_state.u_macro/rd_out[4] (fakeram_256x64)
   ...    13 x MAJx2 in a ripple carry, then XNOR2, XOR2, AO31, 3 x MAJx2
   1190.8 u_quality_engine.u_depth.level[15]_reg/D
          slack -262.1 ps, 25 stages

The SRAM takes 240 ps from clock to output at SS with its 10 % derate, and the
24-bit update is mapped as a ripple carry. Placement cannot recover this. The
update needs the read data registered first (the engine reads and writes on
alternate cycles, so the extra stage costs no throughput) or a faster adder
structure in the RTL. Paths between the top and the partition pins met their
budgets. The worst slack from the hit ports was +86.8 ps (to
``u_partition1/hit_valid``), from ``result_ready`` +73.6 ps, and to the result
ports +478.9 ps.

.. list-table::
   :header-rows: 1

   * - Floorplan
     - Die (um)
     - Channel (um)
     - WNS (ps)
     - TNS (ps)
   * - 8.64 um grid in x and y
     - 503.28 x 164.16
     - 16.2
     - -209.1
     - -103,202
   * - 1.728 um in x, 8.64 um in y
     - 484.92 x 164.16
     - 10.5
     - -262.1
     - -141,859

The partition RTL changed between the two runs, which moved the worst slack
at the top. The figures at the top rest on an abstract of the placed partition and on
typical-only SRAM views, so they are estimates. Clock latencies are ideal at
this stage.
