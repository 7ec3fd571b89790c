Top: ECO setup repair stopped by RSZ-0074
=========================================

The first clean-checkout ``make signoff`` of commit ``1fcf91a`` (run R1,
started 00:21) built the partition, passed its ECO and reached the last ECO pass
of the top, where ``repair_timing -setup`` stopped at 01:39::

   eco: pass 4, setup hold design at ss, from build/ecmp_top/5_3_eco_pass3.odb
   flow: 5_3_eco_p4_ss_before (ss): setup WNS -32.6 ps, TNS -34.8 ps, hold WNS 17.2 ps
   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_quality_engine.load_port\[2\]_reg/QN'
       and net '_01683_' at grid (13395, 98895): found route to 1 pins, expected 3
   make: *** [Makefile:134: build/ecmp_top/5_3_eco.odb] Error 1

The run wrapper then went on to ``make handoff``, which started the top's ECO
again. That was stopped by hand, and nothing of run R1 counts as a result. The
clean run of commit ``368ef5a`` (run E), with the same ECO, had passed.

Cause
-----

On a routed layout ``repair_timing`` builds each net's buffer tree from the
net's wires, or else from its global route. The global router keeps no route
for a net that has wires (a full ``global_route`` in the ECO session routed 0
nets), so the second source holds only the pins in the driver's own routing
cell. ``_01683_`` has three loads, and one of them (``place5789/A``) lies in the
driver's cell, so the tree reached one load instead of three. Why the resizer
could not use the net's wires was not found. The net was last changed by a hold
buffer (``hold10639``) of an earlier pass.

Attempts
--------

Each was run on run R1's pass-3 database with ``ECO_PASS=4`` and 4 threads.
Only the last one got through the setup repair.

.. list-table::
   :header-rows: 1

   * - Change in the pass
     - Result
   * - none
     - RSZ-0074 at once, so the failure repeats on this database
   * - ``global_route -end_incremental`` and ``-start_incremental`` after
       ``repair_design``
     - RSZ-0074
   * - a full ``global_route`` before ``-start_incremental``
     - 0 nets routed, RSZ-0074
   * - on the error, ``-skip_buffering`` for a second attempt
     - RSZ-0074 in the second attempt too
   * - on the error, the net's wires taken off and a pin reconnected, with and
       without an incremental route after it
     - RSZ-0074 in every attempt
   * - on the error, ``set_dont_touch`` on the net, and on the net and its
       four cells
     - RSZ-0074 in every attempt
   * - on the error, the net's wires taken off and a full ``global_route``
       (8 nets without wires routed), then a second attempt
     - the error is gone, and the second attempt crashed (signal 11) in
       ``UnbufferMove`` (``Resizer::stitchTrees``)
   * - the same, with ``-skip_buffer_removal`` in the second attempt
     - setup repaired (8 cells resized, one pin swap, WNS +15.2 ps on the
       resizer's estimate), then 3 hold buffers, 25 nets to route again

Fix
---

Commit ``43e0838`` puts the last row into the ECO as ``eco_repair_setup``:
the first attempt is the old ``repair_timing -setup``, and on RSZ-0074 the
named net's wires are taken off, the nets without wires are routed globally,
and the repair runs again without buffer removal, up to four more times. The
net joins the nets that the pass routes again. A failure other than RSZ-0074
still stops the pass.

On run R1's pass-3 database the pass went on as follows::

   eco: setup repair stopped on _01683_, whose global route misses pins, so it is routed again
       final |       0 |       8 |        0 |      0 |     1 |    +0.0% |   15.200 |        0.0 |        0.0 |      0 | quality_band\[1\]_reg/D
   [INFO RSZ-0032] Inserted 3 hold buffers.
   eco: 11 cells new, moved or resized, 0 partition clock nets rewired, 1 nets off their global routes, 25 nets to route again
   flow: 5_3_eco_p4_ss: 0 routing violations
   flow: 5_3_eco_p4_ss: 21521 cells, 2726.5 um2 cell area, 6 macros, 56188.0 um2 macro area, LVT 17669 RVT 3565 SLVT 287 (1.3% SLVT)

The message texts of that trial run differ from the committed ones.

Not checked
-----------

The fix was tried on this one database. The final stage, GDS and sign-off
were not run from the pass's result, so its timing after extraction is not
known. Run R2, the clean checkout of ``488a310``
(the same ECO as ``1fcf91a``), was stopped by hand in the top's detailed
route so that the clean run of ``43e0838`` could start in its place.
