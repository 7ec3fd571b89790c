Flat timing of the top with four partitions
===========================================

``scripts/flat_timing.tcl`` reads the final netlists of both levels in
OpenSTA, links the top with the four partition copies, annotates the top's
SPEF and the partition's SPEF once for each copy, and times each mode at SS
and FF with the top's constraints. Each run loads one corner.

.. code-block:: text

   flat_timing: 1119139 instances, parasitics of the top and 4 partitions
   flat_timing: worst max path across a partition edge: hit_acl_group[7] to u_partition0/h_acl_group[7]_reg/D, slack -11.2 ps
   flat_timing: func ss: setup WNS -11.2 ps, TNS -400.5 ps, hold WNS 6.5 ps, across partition edges setup -11.2 ps, hold 6.5 ps
   flat_timing: func ff: setup WNS 117.1 ps, TNS 0.0 ps, hold WNS -20.5 ps, across partition edges setup 117.1 ps, hold -20.5 ps
   flat_timing: shift ss: setup WNS 4939.7 ps, TNS 0.0 ps, hold WNS -233.6 ps, across partition edges setup 7507.9 ps, hold 8.7 ps
   flat_timing: shift ff: setup WNS 4938.9 ps, TNS 0.0 ps, hold WNS -183.1 ps, across partition edges setup 7693.9 ps, hold -19.0 ps

The instance count includes the fill cells of both levels. Every run failed,
as the figures show. The setup misses at SS are on the hit inputs into the
partition's hit register (``h_*_reg``), where the top's buffers and hold
buffers use up the 50 ps that the budget leaves for crossing the top. The
hold misses across the partition edge are from ``result_ready`` into
``result_valid_reg``. The large shift-mode hold misses lie inside the top,
between ``core_clk`` and the late ``cfg_clk`` flops.

Before these runs the script stopped on the linked hierarchy, because
``get_full_name`` was given a list of the four partition instances:

.. code-block:: text

   Error 2204: flat_timing.tcl line 1, get_property _0041a46c64550000_p_Instance ... is not an object.

It now names each instance on its own, and refuses a run in which the
partitions are not linked to their netlist or an input file is missing.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Across the edge, setup / hold (ps)
   * - func, SS
     - -11.2
     - -400.5
     - +6.5
     - -11.2 / +6.5
   * - func, FF
     - +117.1
     - 0
     - -20.5
     - +117.1 / -20.5
   * - shift, SS
     - +4,939.7
     - 0
     - -233.6
     - +7,507.9 / +8.7
   * - shift, FF
     - +4,938.9
     - 0
     - -183.1
     - +7,693.9 / -19.0
