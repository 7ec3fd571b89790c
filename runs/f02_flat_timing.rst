Flat timing on the one-corner flow
==================================

``make check-flat-timing`` timed the top of commit ``a4441d0`` with the four
partitions of commit ``c828798``, each copy with its own SPEF, in both modes at
SS and FF, one corner a session. Before it ran, the script stopped on every
corner with "the partitions are not linked": the top now holds cells named
``u_partition0_clock_buffer`` and ``u_partition3_clock_delay``, so the pattern
``u_partition*`` found 11 cells. Both timing scripts now match
``u_partition?``. Their loading is shared in ``scripts/load_level.tcl``, and
with ``PARTITION_NETLIST`` pointing at a file that does not exist the flat
timing script stopped with ``flat_timing: FAIL /tmp/nonexistent.v is missing``.

.. code-block:: text

   flat_timing: func ss: setup WNS -43.3 ps, TNS -528.8 ps, hold WNS 8.5 ps, across partition edges setup -43.3 ps, hold 8.5 ps
   flat_timing: func ff: setup WNS 122.7 ps, TNS 0.0 ps, hold WNS -1.5 ps, across partition edges setup 122.7 ps, hold 1.4 ps
   flat_timing: shift ss: setup WNS 4946.2 ps, TNS 0.0 ps, hold WNS -346.7 ps, across partition edges setup 7455.1 ps, hold 9.3 ps
   flat_timing: shift ff: setup WNS 4940.8 ps, TNS 0.0 ps, hold WNS -243.2 ps, across partition edges setup 7694.5 ps, hold 3.4 ps

The worst setup path across a partition edge is ``result_ready[3]`` into a
clock gate enable of ``u_partition3`` (-43.3 ps), the path whose partition view
gave the top's sign-off -17.5 ps. Flat timing reads the gate's own check where
the view folds it into one arc, and its register mean, which the port budgets
count from, now includes the partitions' 9,184 registers.

The large shift-mode hold misses are inside the top, from ``cfg_clk``
registers into ``core_clk`` registers (``command_busy_reg`` to
``command_acknowledge_reg``, -346.7 ps at SS). In the flat session the
``cfg_clk`` registers show a network delay of 159 ps against 602 ps for the
``core_clk`` registers, as if the generated clock's source latency up to its
gate were left out in shift mode, where ``cfg_clk`` is created with
``-divide_by 1``. The top's own sign-off times the same paths in shift mode
and passes hold at SS and TT. The cause was not found in this round, and the
misses stand as measured.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Across the edge, setup / hold (ps)
   * - func, SS
     - -43.3
     - -528.8
     - +8.5
     - -43.3 / +8.5
   * - func, FF
     - +122.7
     - 0
     - -1.5
     - +122.7 / +1.4
   * - shift, SS
     - +4,946.2
     - 0
     - -346.7
     - +7,455.1 / +9.3
   * - shift, FF
     - +4,940.8
     - 0
     - -243.2
     - +7,694.5 / +3.4
