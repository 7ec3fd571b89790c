Top timing with one corner a session
====================================

The top's first sign-off run missed setup by 13.0 ps on the hit inputs, and
its flow reported hold misses of up to -174 ps that the sign-off did not see.
Both came from timing the top with SS and FF loaded in one session.

Hold buffers from two loaded corners
------------------------------------

The routed top of the first run was timed again at global route in three
sessions: both corners together, as the flow did, SS alone and FF alone. The
hit input below carries two hold buffers, put in at the clock-tree stage:

.. code-block:: text

   both corners, FF:  u_partition0/hit_hash_b[10]  hold slack   42.7 ps
   FF alone:          u_partition0/hit_hash_b[10]  hold slack   49.1 ps
   FF alone:          hold7017, hold6048 on the path, 11.6 and 15.6 ps
   SS (sign-off):     hit_group[8] into u_partition0  setup -13.0 ps, with 58 ps of hold buffers

The buffers are not needed at FF, and they cost the setup miss at SS. On the
``cfg_clk`` paths the difference is larger, because with two corners loaded
the timer gives ``cfg_clk`` the slow corner's latency up to its gate at the
fast corner too:

.. code-block:: text

   both corners, FF:  u_axi_registers.write_ready_reg/D  hold slack -173.6 ps
   FF alone:          u_axi_registers.write_ready_reg/D  hold slack   -1.4 ps

The flow therefore put about 1,800 hold buffers into the top for misses that
one corner does not have. Without hold repair at the tree and global-route
stages, the top at global route has 16,808 cells instead of 18,612.

The same mixing misled the tree. The gate of ``cfg_clk`` was hung on the net
that suited both corners' figures, and with FF alone and SS alone the
``cfg_clk`` registers came about 110 ps after the mean ``core_clk`` register
at SS:

.. code-block:: text

   SS alone: core_clk registers mean 601.2 ps, cfg_clk registers mean 711.2 ps
   FF alone: core_clk registers mean 383.9 ps, cfg_clk registers mean 443.1 ps

Partition clock pin
-------------------

In the first run, a repair buffer 140 um east of ``u_partition0`` drove its
clock pin over M2 to M6, with 87 ps of wire delay and 263 ps of slew at the pin
at every corner. Wire delay does not scale between corners as the cell delays
of the rest of the tree do, so the partition's registers moved against the
top's from SS to FF.

Changes
-------

* The top's placement, tree and global-route stages load SS alone, and hold is
  repaired only in the ECO stage, on the extracted layout, with FF alone.
* Each partition clock pin is driven by a buffer of its own, 2.5 um north of
  the pin.
* On the routed estimate, a partition whose registers sit more than 15 ps ahead
  of the mean of the top's registers gets delay buffers ahead of its clock
  buffer, because the port budgets count from that mean.
* Every clock gate is placed at the median of its registers before the tree,
  and each constant load gets its own tie cell (the single tie-low net had
  1.49 ns of slew).

These runs used the first run's partition views. At global route, with the
partitions' clocks 11 to 26 ps behind the top's register mean at SS:

.. list-table::
   :header-rows: 1

   * - Global route, SS alone
     - WNS (ps)
     - TNS (ps)
     - Cells
   * - Both corners, hold repaired at every stage
     - -41.6
     - -1,649.7
     - 18,706
   * - SS alone, no hold repair before the ECO
     - -6.2
     - -65.5
     - 16,800

The FF-alone ECO on that layout found -60.7 ps of hold (sample inputs into the
quality engine and ``core_rst_n`` into ``cfg_clk`` flops), changed 656 cells
and routed with no violations. Its final timing is not recorded here, because
the layout was rebuilt on the new partition views.
