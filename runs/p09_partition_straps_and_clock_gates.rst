Partition straps, clock gate placement and the ECO route
=======================================================

The partition's second sign-off run failed on static IR drop (0.597 % of VDD,
limit 0.5 %) and on clock slew at TT (71.9 ps on 12 pins, limit 60 ps). This
round changed the grid and the clock placement, and met two faults of the
flow on the way.

IR drop
-------

The drop sat in the middle of the block, between two M5 straps 5.4 um apart.
The resistance that sign-off uses (M2 0.832 ohm a square on a 0.018 um rail,
17.2 ohm a via below M4) puts most of it in the M2 rails between straps, which
scales with the square of the strap pitch. The M5 straps now stand every
2.7 um, as over the macros. The floorplan, pins and outline are unchanged.

.. code-block:: text

   FAIL  ir  fail drop/VDD: 0.59729 % (at most 0.5), 4.18 mV at clkbuf_4_12_0_core_clk_regs   (straps 5.4 um)
   ir_drop_pct 0.2613, ir_drop_mv 1.829                                                    (straps 2.7 um)

Clock gates
-----------

The slew misses were on the leaf nets of the result FIFO's gated branches. The
gates stood beside their enable logic, up to 50 um from their registers. They
are now moved to the median of their registers before the tree is built. This
alone did not move the leaf buffers, which the tree builder leaves at the
branch points of a small gated branch (next record).

Clock routing rule
------------------

With the gates among their registers, the partition's first ECO stopped with
72 markers that no iteration cleared. A detailed route of the unchanged routed
layout in a new session found 62, although the router's own run had counted
none. They were spacing markers between the rails and the tree's root nets,
which carry the tree builder's double-spacing rule:

.. code-block:: text

   srcs: net:VSS net:clknet_0__12809_   Metal Spacing on M2
   srcs: net:VDD net:clknet_0__12801_   Metal Spacing on M1
   check of 5_2_route.odb with the rule:           62 violations
   check of 5_2_route.odb with the rule taken off:  2 violations

The tree is now routed with the default rule. Crosstalk is not part of the
sign-off, so the double spacing bought nothing that is checked.

ECO route
---------

The ECO's detailed route can stop on a pin that it no longer reaches
(DRT-1231) on a net that the ECO did not touch. Taking that net's wires off and
routing again left the 72 markers above. The ECO stage now routes the whole
ECO'd placement again from a new global route when the incremental route stops
or leaves markers, and fails when markers remain.

Result
------

The partition was rebuilt from synthesis by ``make signoff`` in a clean
checkout of commit ``46ac158``. That build was copied into the working
checkout and signed off there with ``--record``, ahead of the clean run's own
sign-off:

.. list-table::
   :header-rows: 1

   * - Figure
     - Second run
     - This run
   * - Setup slack, func SS (ps)
     - +19.0
     - +17.7
   * - Hold slack, FF (ps)
     - +2.9
     - +5.5
   * - IR drop VDD (%)
     - 0.597
     - 0.261
   * - Clock pins over 60 ps at TT
     - 12 (71.9 ps)
     - 9 (66.0 ps)
   * - Port skew (ps)
     - 31
     - 27
   * - Power (mW)
     - 38.3
     - 38.3
   * - Cells placed
     - 17,201
     - 17,243

.. code-block:: text

   OPEN  clocks  fail slew/func/TT: 65.991 ps (at most 60), u_result_fifo.store[0][29]_reg/CLK; 9 of 2286 pins over
   SIGNOFF FAIL ecmp_partition (not signed off): 26 passed; failed: ir; open: clocks

The only failed item under ``ir`` is the pending row for the old drop, which
no longer fails and has been removed. Every other check passed.
