Second sign-off run of the partition
====================================

After the fixes recorded in ``s01_partition_signoff_first.rst`` (macro clock
gates kept below their own gate, smaller clock leaf clusters, ``repair_design``
at the start of the ECO stage, the unused hash bits listed), the full run of
``signoff run signoff/ecmp_partition.toml`` on the routed partition gave
SIGNOFF FAIL on two checks, both listed in ``signoff/pending``:

.. code-block:: text

   PASS   gatesim      24 of 24 items passed
   PASS   equiv        6 of 6 items passed
   PASS   rtl          7 of 7 items passed
   PASS   power        3 of 3 items passed
   FAIL   ir           1 of 2 items passed
          drop/VDD: 0.59729 % (at most 0.5), 4.18 mV at clkbuf_4_12_0_core_clk_regs (54.594, 69.39)
   PASS   drc          3 of 3 items passed
   PASS   lvs          7 of 7 items passed
   PASS   slack        36 of 36 items passed
   FAIL   clocks       8 of 10 items passed
          slew/func/TT: 71.869 ps (at most 60), u_result_fifo.store[0][29]_reg/CLK; 12 of 2286 pins over

Every other check passed or had nothing to judge (frozen, antenna, rebuilt,
levels, faults, record). The IR drop is fed over the partition's 25 M6 pin
shapes per rail, as the top will feed it; the worst point is a clock buffer in
the middle of the block. The 12 clock pins over the TT slew limit are leaves of
the result FIFO's gated tree.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - Setup slack, func SS (ps)
     - +5.0
     - +19.0
   * - Hold slack, func FF (ps)
     - +3.2
     - +2.9
   * - Clock latency / skew (ps)
     - 252 / 56
     - 253 / 55
   * - Port skew (ps)
     - 24
     - 31
   * - Power, workload at TT (mW)
     - not run
     - 38.3, of which 33.0 in the macros (with the specification's 3 mW and 2.5 mW each)
   * - Static IR drop, VDD
     - not run
     - 0.597 % (limit 0.5 %)
   * - Utilization
     - 58.4 %
     - 58.5 %
   * - Placed cells
     - 17,181
     - 17,201
   * - Failing checks
     - gatesim, equiv, rtl, structure, power, ir, clocks, electrical, record
     - ir, clocks

The run's main figures are recorded in ``runs/signoff.csv``. The layout
picture is ``doc/images/ecmp_partition_routed.png``.
