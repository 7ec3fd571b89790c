First sign-off run of the partition
===================================

The first full run of ``signoff run signoff/ecmp_partition.toml`` on the routed
partition ended in a failure. Timing, layout and the decks passed:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  drc          ... 0 violations, 10863 markers in 12 stock rules
   PASS  lvs          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   FAIL  equiv        fail registers: 6 of 2302 registers' next states differ from the synthesised netlist:
         u_flowlet_table.g_regfile[2].u_regfile.u_read_gate.u_icg, ...
   FAIL  gatesim      fail final/test=workload: ... got 0000/00, expected one of 400c/0c
   FAIL  clocks       fail slew/func/TT: 70.219 ps (at most 60), u_result_fifo.store[4][0]_reg/CLK; 20 of 2286 pins over
   FAIL  electrical   fail slew/func/SS: 57 pins over; worst _16548_/A2 0.3741 ns (at most 0.32)
   FAIL  structure    fail unread_input: 35 unread inputs not listed under [[allow]]
   SIGNOFF FAIL ecmp_partition (not signed off): 20 passed; failed: gatesim, equiv, rtl, structure, power, ir, clocks, electrical, record

The equivalence failure was the flow's own. After the tree, each macro clock
gate is hung on the nearest branch one level above the register leaves, and
six of them found a branch that lay behind another clock gate. Those macros
were clocked only when both enables were high, so the gate-level workload read
zeros from them, and power and IR, which need a passing workload, could not
run. The branch search now keeps each gate below the same gate as before.

The 20 clock pins over the 60 ps slew limit at TT sat on leaf nets of 20 sinks
within 40 um. The clusters are now at most 12 sinks within 25 um. The 57 data
pins over the 0.32 ns limit came up only on the extracted layout, so the ECO
stage now starts with ``repair_design`` and runs whether or not timing misses.
The 35 unread inputs are the upper bits of the two hashes, which the interface
leaves unused (``hit_hash_a[31:16]`` and ``hit_hash_b[31:13]``), and are listed
under ``[[allow]]``.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
   * - Setup slack, func SS / hold slack, FF
     - +5.0 ps / +3.2 ps
   * - Clock latency / skew (signoff)
     - 252 ps / 56 ps
   * - Port skew
     - 24 ps
   * - DRC violations / stock markers
     - 0 / 10,863
   * - Utilization
     - 58.4 %
   * - Cells (placed, with buffers)
     - 17,181

Power and IR drop were not measured in this run.
