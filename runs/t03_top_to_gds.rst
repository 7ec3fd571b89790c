Top from the routed partition views to GDS
==========================================

``ecmp_top`` was rebuilt on the views of the routed partition (LEF, and
Liberty written for each corner in a session of its own). The partition clock
pin leads its registers by 210 ps at SS and 129 ps at FF in those views. The
top's own four chains were stitched with one lockup latch, where chain 3
passes from ``core_clk`` to ``cfg_clk`` flops.

The tree was built against the partitions' insertion, and its delay chains
were cut back as described in the trial record. The clock gates whose chains
were used up were then hung on the nearby tree net that suits SS and FF best,
and the register clock gates were sized from ICGx1 to ICGx4. The ``cfg_clk``
gate found no net within 60 um that suits both corners, and its registers stay
late at FF:

.. code-block:: text

   clock: gate _25811_ hung on delaynet_2_cfg_clk, 76.1 ps from the wanted arrival
   clock: 4_1_cts ss registers: 2353 pins, insertion 330.1 to 672.0 ps, mean 566.3 ps, skew 341.9 ps
   clock: 4_1_cts ff registers: 2353 pins, insertion 218.9 to 456.4 ps, mean 367.2 ps, skew 237.5 ps
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   flow: 4_cts: setup WNS -48.3 ps, TNS -800.7 ps, hold WNS -141.4 ps

The misses that hold repair leaves are on input ports into ``cfg_clk`` flops
(``core_rst_n`` and ``axi_*`` into ``u_axi_registers``), whose 0 ps hold budget
counts from the mean ``core_clk`` register, and on inputs into the partition
pins. Global route had no overflow, and detailed route ended clean after six
passes. The ECO stage, on the extracted layout, changed 124 cells:

.. code-block:: text

   flow: 5_1_grt: global route overflow 0
   flow: 5_2_route: 0 routing violations
   flow: 5_3_eco_before: setup WNS -27.7 ps, TNS -242.4 ps, hold WNS -143.7 ps
   eco: 124 cells new, moved or resized, 245 nets to route again
   flow: 5_3_eco: 0 routing violations
   flow: 6_final: setup WNS -35.2 ps, TNS -592.8 ps, hold WNS -120.2 ps

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Cells
   * - Placed
     - -11.0
     - -175.0
     - 0.5
     - 16,300
   * - Clock tree and repair
     - -48.3
     - -800.7
     - -141.4
     - 18,287
   * - Global route and repair
     - -41.6
     - -1,649.7
     - -172.0
     - 18,706
   * - Routed, extracted
     - -27.7
     - -242.4
     - -143.7
     - 18,706
   * - After the ECO
     - -35.2
     - -592.8
     - -120.2
     - 18,787

The flow times both corners in one session, and there the generated
``cfg_clk`` takes the slow corner's latency up to its gate at FF too, which
makes the ``cfg_clk`` flops look about 230 ps late at FF. Timed one corner at
a time, as the sign-off run and the clock report do, the top's registers and
the partitions' registers meet within 15 ps at both corners:

.. code-block:: text

   clock_report: ecmp_top ss top registers: 2349 registers, insertion 526.4 to 635.5 ps, mean 545.1 ps, skew 109.0 ps
   clock_report: ecmp_top ss partition registers: 9184 registers, insertion 499.4 to 614.1 ps, mean 541.5 ps, skew 114.7 ps
   clock_report: ecmp_top ff top registers: 2349 registers, insertion 330.2 to 409.4 ps, mean 347.7 ps, skew 79.3 ps
   clock_report: ecmp_top ff partition registers: 9184 registers, insertion 322.5 to 408.7 ps, mean 362.5 ps, skew 86.2 ps

The flow's hold repair therefore chased misses that are not there, and gave
up on them (RSZ-0064). The clock and repair stages should time one corner in
each pass, as the sign-off does.
