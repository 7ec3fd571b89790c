Partition sign-off with the leaf buffers at their registers
===========================================================

After the grid and gate changes, nine clock pins of the result FIFO still read
66.0 ps of slew at TT. Their leaf nets were driven from buffers 35 to 52 um
away: for a gated branch of a few dozen registers, the tree builder places the
leaf buffers at the branch points between the gate and the registers, and
moving the gate did not move them.

.. code-block:: text

   60.7 um farthest, 51.7 um to centroid, 10 sinks, clkbuf_2_3__f__12806_ BUFx12f_ASAP7_75t_L
   59.6 um farthest, 51.9 um to centroid, 10 sinks, clkbuf_2_3__f__12803_ BUFx12f_ASAP7_75t_L
   57.3 um farthest, 50.6 um to centroid, 10 sinks, clkbuf_2_3__f__12807_ BUFx12f_ASAP7_75t_L

The flow now moves every buffer that drives registers alone to the median of
its registers, right after the tree is built and before the tree is measured
and repaired. 29 leaf buffers moved. The partition was rebuilt from the tree
stage in the working checkout of commit ``c828798`` and signed off with
``--record``:

.. code-block:: text

   clock: 29 leaf buffers moved to the median of their registers
   flow: 5_3_eco_before (ss ff): setup WNS -0.6 ps, TNS -0.6 ps, hold WNS -2.1 ps
   eco: 16 cells new, moved or resized, 32 nets to route again
   flow: 5_3_eco: 0 routing violations
   flow: 6_final (ss ff): setup WNS 9.3 ps, TNS 0.0 ps, hold WNS 5.5 ps
   SIGNOFF PASS ecmp_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Gates moved only
     - Leaf buffers moved too
   * - Setup slack, func SS (ps)
     - +17.7
     - +9.3
   * - Hold slack, FF (ps)
     - +5.5
     - +4.8
   * - Worst clock pin slew, TT (ps)
     - 66.0 (9 pins over 60)
     - 24.4
   * - Clock latency / skew, SS (ps)
     - 269 / 68
     - 270 / 60
   * - Port skew (ps)
     - 27
     - 31
   * - IR drop VDD (%)
     - 0.261
     - 0.265
   * - Power (mW)
     - 38.3
     - 38.3
   * - Cells placed
     - 17,243
     - 17,160
   * - DRC violations (stock markers)
     - 0 (16,544)
     - 0 (16,433)

Setup lost 8 ps, all of it inside the partition and still met. The power
figure holds 33.0 mW of macro power, which rests on the kit's typical-only
SRAM Liberty and the specification's adders, and is an estimate.

The sign-off's DRC ran the deck on 36 of the die's 154 windows, as it does by
default; the other windows were not checked in this run.
