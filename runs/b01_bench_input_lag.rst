Bench inputs applied one cycle late
===================================

The first complete bench passed 4 of its 11 runs. The other 7 reported hits
lost and taken twice around every cycle in which ``hit_ready`` was low, for
example in ``+test=tables``:

.. code-block:: text

   ERROR [cycle 55373] pipe 0: length 5426 for a hit of length 6062 (tag 0)
   ERROR [cycle 55373] pipe 0: hit accepted at 55363, group 600, ...

A monitor that printed the bench's own decision at each falling edge and the
bus at the following rising edge showed that the bus always carried the hit
that the bench had put on it one cycle before. The bench's falling-edge block
called the class methods that set the ``drive_*`` variables and then copied
them to the DUT inputs, and Verilator 5.046 executed the copy with the
previous cycle's values. The bench therefore counted a hit as taken one cycle
before the DUT saw it, which also made every latency read 9 instead of 8.

The copy now runs in its own falling-edge block, a quarter period later. All
11 runs then passed with a worst latency of 8 cycles, unchanged on the RTL.

.. list-table::
   :header-rows: 1

   * - Bench
     - Runs passed
     - ``FIGURE latency_cycles``
     - ``FIGURE results_per_cycle``
   * - Inputs copied in the same block
     - 4 of 11
     - 9
     - 1.0000
   * - Inputs copied a quarter period later
     - 11 of 11
     - 8
     - 1.0000
