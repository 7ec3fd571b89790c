Partition sign-off after the fixes
==================================

The partition was rebuilt from synthesis of the frozen RTL with the macro
gates kept below their own clock, leaf clusters of at most 12 sinks within
25 um, and the ECO stage on the routed database. The ECO extracted the routed
layout, found one slew violation and five hold endpoints under the 6 ps
margin, and changed five cells:

.. code-block:: text

   flow: 5_3_eco_before: setup WNS 16.9 ps, TNS 0.0 ps, hold WNS -1.2 ps
   eco: 5 cells new, moved or resized, 10 nets to route again
   flow: 5_3_eco: 0 routing violations
   flow: 6_final: setup WNS 18.7 ps, TNS 0.0 ps, hold WNS 2.4 ps

The sign-off run with ``--record`` passed 26 checks and failed two:

.. code-block:: text

   FAIL  clocks       fail slew/func/TT: 71.869 ps (at most 60), u_result_fifo.store[0][29]_reg/CLK; 12 of 2286 pins over
   FAIL  ir           fail drop/VDD: 0.59729 % (at most 0.5), 4.18 mV at clkbuf_4_12_0_core_clk_regs (54.594, 69.39)
   SIGNOFF FAIL ecmp_partition (not signed off): 26 passed; failed: ir, clocks

The clock slew misses sit on two leaf nets of the result FIFO's gated tree,
whose wires run on M4 where the tree was estimated on M5. The drop is on VDD
in the middle of the block, between two columns of M5 straps 5.4 um apart;
VSS reads 0.439 %. Both stand in the pending list. The drop needs M5 straps
at a tighter pitch, which changes the floorplan and so the top.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - This run
   * - Setup slack, func SS (ps)
     - +5.0
     - +19.0
   * - Hold slack, FF (ps)
     - +3.2
     - +2.9
   * - Clock latency / skew (ps)
     - 252 / 56
     - 253 / 55
   * - Port skew (ps)
     - 24
     - 31
   * - Clock pins over 60 ps at TT
     - 20
     - 12
   * - Data pins over the slew limit
     - 57
     - 0
   * - Power (mW)
     - not run
     - 38.3, of which 33.0 in the macros
   * - IR drop VDD / VSS
     - not run
     - 0.597 % / 0.439 %
   * - DRC violations (stock markers)
     - 0 (10,863)
     - 0 (10,829)
   * - Utilization
     - 58.4 %
     - 58.5 %

Gate-level simulation, equivalence, coverage, mutants, LVS, routing and power
all passed.
