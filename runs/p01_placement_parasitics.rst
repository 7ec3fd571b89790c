Partition placement without wire parasitics
===========================================

The first detailed placement of ``ecmp_partition`` reported a setup WNS of
-30 ps at SS. The log showed that ``repair_design`` and the timing report had
run without any wire estimate:

.. code-block:: text

   [WARNING EST-0027] no estimated parasitics. Using wire load models.
   flow: 3_place: setup WNS -30.2 ps, TNS -105.9 ps, hold WNS -14.7 ps

This version of OpenROAD no longer estimates parasitics on its own after
placement. The placement stages now call ``estimate_parasitics -placement``
before ``repair_design`` and again before the reports, with the clock nets
estimated on M5 (``set_wire_rc -clock -layer M5``). The same netlist then
showed its real slack.

.. list-table::
   :header-rows: 1

   * - Run
     - Cells
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
   * - Without estimate
     - 14,510
     - -30.2
     - -105.9
     - -14.7
   * - With estimate
     - 14,414
     - -107.1
     - -1,406.9
     - -1.9

The worst path with the estimate went through the S3 multiplier (27 stages,
all LVT, none resized). It was not worked on, because the partition RTL was
still incomplete at that time.
