Top sign-off on the one-corner flow
===================================

The top was rebuilt on the views of the passing partition, with the stages
timed at SS alone, hold repaired at FF alone in the ECO stage, the gates and
leaf buffers placed at their registers, a tie cell for each constant load, and
a buffer on each partition clock pin. At global route the partitions' clocks
were delayed to the mean of the top's registers:

.. code-block:: text

   clock: u_partition1 registers at 593.0 ps against the top's mean of 593.4 ps at SS, 1 delay buffers
   clock: u_partition3 registers at 598.0 ps against the top's mean of 593.4 ps at SS, 2 delay buffers
   flow: 5_1_grt (ss): setup WNS -12.8 ps, TNS -12.8 ps, hold WNS 8.6 ps
   flow: 5_2_route: 0 routing violations
   flow: 5_3_eco_before (ff): setup WNS 104.8 ps, TNS 0.0 ps, hold WNS -34.2 ps
   eco: 652 cells new, moved or resized, 1275 nets to route again
   flow: 5_3_eco: 0 routing violations
   flow: 6_final (ss): setup WNS -18.2 ps, TNS -121.0 ps, hold WNS 13.4 ps

The first sign-off run on this layout stopped in every netlist check, because
``insert_buffer`` had named a delay buffer and its output net alike
(``u_partition3_clock_delay5673``), which a Verilog netlist cannot hold. The
final stage now renames such nets, and the run below is on the renamed
layout, built from commit ``a4441d0``, with ``--record``.

.. code-block:: text

   FAIL  slack        fail setup/func/SS: -0.017499 ns, result_ready[3] to u_partition3/result_ready; 38 of 5883 endpoints miss
                      fail output_setup/func/SS: -0.018172 ns, u_partition3/hit_ready to hit_ready[3]
                      fail hold/func/FF: -0.001473 ns, axi_wdata[21] to command_data[53]_reg/D; 3 of 5883 endpoints miss
   FAIL  clocks       fail port_skew/func/FF/core_clk: 0.051237 ns (at most 0.05), u_quality_engine.u_load.value[2]_reg/CLK
                      fail slew/func/TT: 180.14 ps (at most 60), u_quality_engine.u_load.value[2]_reg/CLK; 8 of 2347 pins over
   OPEN  electrical   fail slew/func/SS: 17 pins over; worst place3633/A 0.3741 ns (at most 0.32)
   OPEN  power        error run: power.macro_mw: fakeregfile_128x64 must be a macro of the layout, with a power above zero
   PASS  routing, lvs, drc, gatesim, equiv, crossings, macros, parasitics, sdc, constrained, bench, coverage, mutants
   SIGNOFF FAIL ecmp_top (not signed off): 22 passed; failed: structure, slack, clocks, record; open: power, ir, electrical, levels

The ``structure`` and ``record`` failures are pending rows that no longer fail
(the constant AXI response bits are listed under ``[[allow]]``, and this run
recorded the top's figures); both rows are removed. ``levels`` failed because
the partition's GDS had been streamed again, unchanged in content, after its
own sign-off run, for the final stage's net renaming. The partition's run on
the new GDS gave SIGNOFF PASS (28 checks), and the top's ``levels`` and
``structure`` checks then passed in a run of their own (``--only``).

Against the first top run, the hit inputs now pass: the two hold buffers on
each came from the two-corner sessions. Shift-mode hold passes at SS and TT
since the AXI4-Lite ports count from ``cfg_clk``'s registers there too, and the
tie-low slew is gone. The misses that remain:

* ``result_ready`` into each partition carries three hold buffers (about
  90 ps at SS), which the FF repair needed against the partition's hold arc at
  that pin (86 ps at FF in the first run's views). At SS the same pin has a setup arc of -133 ps, and the
  window between the two is narrower than the buffers' delay ratio between
  corners. The partition's own result FIFO reads ``result_ready`` right after
  its pin, which gives the arc; a register stage or internal delay there would
  move the window.
* ``hit_ready[3]`` leaves ``u_partition3`` 18 ps late. Its clock took two delay
  buffers at global route, where its registers sat more than 15 ps ahead of
  the top's mean, and the routed layout moved both.
* The quality engine's sample value and port registers hang on one gated leaf
  that spans the west column (180 ps of slew at TT). They are port registers,
  so their late clock also sets the port skew.

.. list-table::
   :header-rows: 1

   * - Figure
     - First top run
     - This run
   * - Setup slack, func SS (ps)
     - -13.0
     - -17.5 (-18.2 on an output)
   * - Hold slack, func FF (ps)
     - -11.9
     - -1.5
   * - Hold slack, shift SS (ps)
     - -50.2
     - passes
   * - Clock pin slew, TT (ps)
     - 114.2
     - 180.1
   * - Data pins over the slew limit
     - 7 (1.49 ns, tie-low)
     - 17 (0.374 ns)
   * - Cells placed, top
     - 18,787
     - 17,939
