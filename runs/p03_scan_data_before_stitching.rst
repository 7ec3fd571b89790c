Scan data before the chains are stitched
========================================

The scan flop swap first connected each SDFH scan input to the functional D
net, so that no input was left open before stitching. Every register then had
two timed endpoints (D and SI) with the same path, which doubled the failing
endpoints and the TNS at the top and made the resizer repair each path twice.
At the top, 1,448 of the failing endpoints were SI pins of the quality band
registers.

The swap now connects SI to the flop's own QN. That path is a few picoseconds
long, adds no setup path, and is replaced when the chains are stitched.

.. list-table::
   :header-rows: 1

   * - Level
     - SI on D, WNS / TNS (ps)
     - SI on QN, WNS / TNS (ps)
   * - ``ecmp_partition``, placed
     - -68.4 / -475.4
     - -65.2 / -254.0
   * - ``ecmp_top``, placed
     - -212.7 / -488,951
     - -209.1 / -103,202

Hold at the flop's own SI is checked at FF. Before any hold repair, the worst
hold slack at placement was +0.1 ps in the partition and -0.4 ps at the top.
Hold repair belongs to the clock tree stage and was not run.
