Partition scan chains and the shift simulation
==============================================

The 2,286 scan flops of ``ecmp_partition`` are stitched after global
placement, column by column over 10 um wide columns, down one column and up
the next, and cut into four chains of equal length. The partition has one
clock domain, so no lockup latch is needed:

.. code-block:: text

   scan: 2286 flops clocked from core_clk
   scan: chain 0 from scan_in[0] to scan_out[0], 571 flops
   scan: chain 1 from scan_in[1] to scan_out[1], 572 flops
   scan: chain 2 from scan_in[2] to scan_out[2], 571 flops
   scan: chain 3 from scan_in[3] to scan_out[3], 572 flops
   scan: 4 chains, 2286 flops, 0 lockup latches

``scripts/scan_shift.py`` traces each chain in the netlist, simulates the
netlist in Icarus with cell models built from the kit's Liberty functions
(flops update 1 ns after the clock edge, so that the buffered clock does not
race) and a clock-gate model of its own, and shifts 64 random bits more than the
longest chain through all chains at once. SDFH flops have only QN, so a chain
of odd length returns its input inverted.

To confirm that the check fails, one copy of the placed netlist had the scan
enable of ``u_result_fifo.store[6][13]_reg`` tied low. The trace still found
the chain, and the simulation caught the flop that no longer shifts:

.. code-block:: text

   scan_shift: chain 2: 65 bits out as expected
   scan_shift: FAIL chain 3: 31 of 64 bits wrong at scan_out[3]
   scan_shift: FAIL ecmp_partition, 1 of 4 chains

.. list-table::
   :header-rows: 1

   * - Netlist
     - Chains
     - Result
   * - Placed partition
     - 571, 572, 571, 572 flops
     - PASS, every bit out as expected
   * - Placed partition, one scan enable tied low
     - 4
     - FAIL, 31 of 64 bits wrong on chain 3
