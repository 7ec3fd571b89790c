First sign-off run of the top
=============================

``signoff run signoff/ecmp_top.toml`` ran on the routed top with the routed
partition's LEF, GDS and Liberty views. Layout and decks passed, and so did the
gate-level simulation, equivalence and the crossings:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 975 s
   PASS  lvs          7 of 7 items passed, 482 s
   PASS  routing      6 of 6 items passed, 369 s
   FAIL  slack        fail setup/func/SS: -0.013003 ns (at least 0), hit_group[8] to u_partition0/hit_group[8]; 67 of 5883 endpoints miss
                      fail hold/shift/SS: -0.050229 ns (at least 0), axi_bready to axi_bvalid_reg/D; 30 of 5883 endpoints miss
   FAIL  electrical   fail slew/func/SS: 7 pins over; worst _25814_/A 1.492 ns (at most 0.32)
   FAIL  clocks       fail slew/func/TT: 114.2 ps (at most 60), u_quality_engine.u_load.value[0]_reg/CLK; 20 of 2347 pins over
   ERROR power        error run: power.macro_mw: fakeregfile_128x64 must be a macro of the layout, with a power above zero
   FAIL  structure    fail constant_output: 2 constant outputs not listed under [[allow]] what = "constant_output": axi_bresp[0], axi_rresp[0]
   FAIL  levels       fail ecmp_partition: build/signoff/ecmp_partition/report.json says FAIL
   SIGNOFF FAIL ecmp_top (not signed off): 22 passed; failed: structure, power, ir, slack, clocks, electrical, levels, record

The slew miss is the single tie-low cell that synthesis gives every constant
bit, whose net runs across the SRAM write data of the quality engine. The
clock slew misses are in a gated branch of the quality engine that was hung on
an earlier tree net. Both need a change in the flow and a new run of the top.
Power and IR drop did not run, because the locked limits give the top a power
adder for ``fakeregfile_128x64``, which is found only inside the partitions.
Bit 0 of both AXI responses is constant by design (OKAY or SLVERR), and is
now listed under ``[[allow]]``; that was not run again.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func SS (ps)
     - -13.0
   * - Hold slack, func FF / shift SS (ps)
     - -11.9 / -50.2
   * - Clock latency / skew, top registers (ps)
     - 552 / 83
   * - Port skew (ps)
     - 17
   * - Clock pin slew, TT (ps)
     - 114
   * - DRC violations (stock markers)
     - 0 (79,687)
   * - Utilization
     - 76.1 %
   * - Cells, top / all levels
     - 18,787 / 69,156
   * - Die (um2)
     - 78,541
