Floorplan check on a moved pin
==============================

``scripts/check_floorplan.py`` was run once on a copy of the placed partition
DEF in which the ``hit_valid`` pin had been moved from the south edge to the
north edge, to confirm that the check fails on it. The only change in the DEF
was:

.. code-block:: text

   <         + PLACED ( 54204 42 ) N ;
   >         + PLACED ( 54204 129558 ) S ;

The check read the DEF over the kit LEF and failed with exit code 1:

.. code-block:: text

   check_floorplan: utilization at the floorplan 0.539, target 0.54
   check_floorplan: 10 macros checked for keep-outs and pin edges
   check_floorplan: 410 port shapes checked for their edge
   check_floorplan: routing layers held to M1..M6
   check_floorplan: scan not stitched yet, 2286 scan flops and 0 others
   check_floorplan: SLVT 0.0% of 14745 cells
   check_floorplan: FAIL port hit_valid on the north edge
   check_floorplan: FAIL ecmp_partition, 1 failures

On the unchanged database the same check passes. The chain count is not
exercised yet, because the chains are stitched after placement.
