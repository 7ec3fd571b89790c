Partition worst paths at placement
==================================

Two placed runs of ``ecmp_partition`` were compared, one on the RTL with the
first complete control unit and one after that unit was changed. Slack is at
SS with 5 % OCV, 30 ps setup uncertainty and ideal clocks.

In the first run the worst paths started at the ``hit_valid`` port, whose
budget leaves 270 ps inside the partition, and ended in the hits-in-flight
counter:

.. code-block:: text

   703.5  hit_valid (in)
   771.8  input2708/Y (BUFx2_ASAP7_75t_R)
   ...    NAND2, NOR2, AND2, AO21, OA21, AOI21, OA21
   1031.1 u_control.count[3]_reg/D
          slack -89.7 ps

The counter added the accepted hit (``hit_valid`` and ``hit_ready``) in the
same cycle. With the changed control unit these paths met timing. The port
buffers were also changed from RVT to LVT. The worst path is now the S3
multiply:

.. code-block:: text

   92.1   s2_count[1]_reg/QN (SDFHx2_ASAP7_75t_R)
   ...    Booth partial products, 11 XOR/XNOR levels, carry into the slot
   982.4  s3_slot[10]_reg/D
          slack -35.2 ps, 25 stages

.. list-table::
   :header-rows: 1

   * - Run
     - Cells
     - WNS (ps)
     - TNS (ps)
     - Worst endpoint
   * - First complete control unit
     - 14,697
     - -89.7
     - -748.0
     - ``u_control.count[3]_reg``
   * - Changed control unit, LVT port buffers
     - 14,745
     - -35.2
     - -65.1
     - ``s3_slot[10]_reg``

The multiply path is within 50 ps of the target before any timing repair, so
no setting was changed for it. The resizer kept the launching flop in RVT,
which costs about 30 ps of clock to output here. Timing repair after the clock
tree is expected to close it.
