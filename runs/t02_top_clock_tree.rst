Top clock tree against the partition insertion
==============================================

The top's tree must bring three kinds of sinks together at SS: the plain
register tree, the registers behind the top's clock gates (``cfg_clk`` and the
enable gates, some of them behind the ``cfg_clk`` gate), and the registers
inside the four partitions, which the partition view puts 189 ps behind the
partition clock pin. These trials were run on the placed top with views of
an earlier routed partition, so the figures are estimates.

Built with the partitions' insertion taken into account, the tree builder
balanced the plain tree to the partitions with a chain of 18 delay buffers,
and hung every clock gate behind a chain of its own. The gates' chains were
sized for the gate's clock pin, not for the tree below the gate, so the
``cfg_clk`` registers came out 370 ps after the core registers:

.. code-block:: text

   clock: 4_1_cts ss registers: 2353 pins, insertion 355.1 to 1004.7 ps, mean 652.6 ps, skew 649.6 ps
   u_clock_divider.u_clock_gate.u_icg    85 registers, mean 1002.1 ps
   (plain tree)                         2036 registers, mean 633.0 ps

Without the partitions' insertion (``-no_insertion_delay``) no delay buffers
were made, the gated branches were 95 to 190 ps late, and the partition
registers would have been late by their own insertion. Moving gates and
partition pins onto earlier nets of the tree added long wires to those nets
and moved the plain tree by 100 ps, so that was dropped.

The tree is now built with the partitions' insertion, and the flow then cuts
the delay chains where they overshoot: the plain tree's chain until its
registers meet the partition registers, then each gate's chain until its
registers meet the plain tree. Unused buffers are removed.

.. code-block:: text

   clock: round 0, plain tree 631.9 ps, target 574.4 ps
   clock: plain tree 57.5 ps late, 3 delay buffers cut
   clock: gate u_clock_divider.u_clock_gate.u_icg 419.4 ps late, 20 delay buffers cut
   clock: round 1, plain tree 576.2 ps, target 574.4 ps
   clock: gate u_clock_divider.u_clock_gate.u_icg 115.3 ps late, 0 delay buffers cut

.. list-table::
   :header-rows: 1

   * - Tree
     - Plain tree (ps)
     - Partition registers (ps)
     - ``cfg_clk`` registers (ps)
     - Other gated registers (ps)
   * - Tree builder's balancing
     - 633
     - 545 to 562
     - 1,002
     - 581 to 634
   * - No insertion, no balancing
     - 307
     - not balanced
     - 385
     - 398 to 498
   * - Balancing, chains cut
     - 576
     - 574 mean
     - 690
     - 615 to 635

The ``cfg_clk`` branch stays about 115 ps late, because its whole chain is
cut and the rest of the delay is its own tree below the gate. Paths between
``cfg_clk`` and ``core_clk`` see that skew, and hold repair covers it.
