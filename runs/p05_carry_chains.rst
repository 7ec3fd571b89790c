Carry chains and the quality engine update
==========================================

Placed timing at SS after two changes: synthesis now maps carry chains as
Kogge-Stone (``techmap -map +/choices/kogge-stone.v``) instead of Yosys's
default Brent-Kung, and the quality engine folds a sample with one carry
chain. Figures are from ``make place-ecmp_partition abstract place-ecmp_top``
on commit ``0e29f07`` without its drop-counter change.

The top's worst path before the change ran from the state SRAM through a
25-bit subtract and a 24-bit add into the average:

.. code-block:: text

   u_quality_engine.u_depth.u_state.u_macro/rd_out[4]   (240 ps with the 10 % derate)
   ...   13-stage carry of the subtract, then the add
   u_quality_engine.u_depth.level[15]_reg/D             slack -255.8 ps

``average + ((value << 8) - average) >>> 3`` equals
``(7 * average + (value << 8)) >> 3`` for every 24-bit average and 16-bit
value (checked for 200,000 random pairs), and the second form needs one carry
chain after the SRAM.

After the change the top's worst path started at the ``load_sample_valid``
port (500 ps in) and ran through the increment of the 16-bit drop counter:

.. code-block:: text

   load_sample_valid (in)   500 ps
   ...                      saturation compare and increment
   load_dropped[15]_reg/D   slack -91.1 ps

The drop is now registered before it is counted. That change was made after
this run, so its effect is not in the table.

.. list-table::
   :header-rows: 1

   * - Level
     - Before WNS / TNS (ps)
     - After WNS / TNS (ps)
     - Worst hold after (ps)
   * - ``ecmp_partition``
     - -32.0 / -58.7
     - +19.0 / 0
     - -4.9
   * - ``ecmp_top``
     - -255.8 / -138,018
     - -91.1 / -11,215
     - +0.7

Drop counter and band compare
-----------------------------

With the drop registered (commit ``0e29f07``), a placement of the top from a
clean checkout gave WNS -24.0 ps and TNS -7,217 ps. Every failing path ran
from a source's ``level`` register through the seven threshold compares, the
256-way read of the stored band and the band flops' write enables:

.. code-block:: text

   u_quality_engine.u_load.level[14]_reg -> u_quality_engine.u_load.band[256]_reg   slack -24.0 ps

The new band is now registered before it is compared with the stored one.
Samples on one bus are at least two cycles apart, so a port's band is stored
before its next sample is compared. A band change reaches the partitions one
cycle later, well within the 32 cycles that the interface allows. The next
placement gave WNS -12.3 ps and TNS -24.4 ps, on two paths from the broadcast
queue's head through the band read into ``quality_band``. The bench, coverage
and mutant checks pass unchanged on the new RTL.
