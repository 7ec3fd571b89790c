Top: ECO route in a new session, and the partitions' clock pins on the extraction
===================================================================================

This round finished the rebuild of the top by the committed scripts, which the
last round had left in its first ECO pass (record *Top: partition pin slew,
port registers, M8/M9 grid and routed leaves*, last section). Every stage of
the working build from the clock tree on now comes from the committed scripts
of commit ``d3af557`` or later, on the partition of commit ``b8b58c4``. The
ECO passes, final stage and GDS were run directly on the routed database.

Pin access in the ECO's route
-----------------------------

The first ECO pass stopped again on a pin of a net that it had not touched::

   eco: 106 cells new, moved or resized, 212 nets to route again
   [ERROR DRT-1231] Pin u_quality_engine.u_load.band\[714\]_reg/SE does not have access point

The old fallback, a full route in the same session, had ended at once with the
671 markers of the failed run, the same count as the failed run's 60 %
progress line. The router keeps its state in the session after an error.

Fix (commit ``73b38cc``): a pass writes its database before the route of its
changes. When that route reports DRT-1231, a new session reads the database,
takes the wires off the nets of the named pins and routes again. Only if that
fails too does a further session route the whole layout from a new global
route. On the working build the second session routed the pass clean::

   eco: the route of the changes ended with {u_quality_engine.u_load.band\[714\]_reg/SE}, so it runs again in a new session
   eco: wires of net7424 taken off for u_quality_engine.u_load.band\[714\]_reg/SE
   flow: 5_3_eco_p0_ss: 0 routing violations

The second pass (hold at FF, 2,362 cells changed) stopped on
``band[470]_reg/SE`` of the same scan enable net, and its second session
routed it clean as well. Each such pass takes about 15 minutes instead of 10.
Why these scan enable pins lose their access points was not found.

Results of the rebuild (run w6)
-------------------------------

The top's sign-off on the final layout passed. Every stage of that layout came
from committed scripts: floorplan and placement from commit ``3c539f8`` (those
stages' scripts have not changed since), clock tree to detailed route from
``d3af557`` and the ECO from ``73b38cc``::

   figures: ... cell_area_um2=2707.3 wire_length_um=2.4164e+05 power_mw=166.14 period_ns=1 setup_slack_ns=0.018544 hold_slack_ns=0.018418 ...
   SIGNOFF PASS ecmp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The flat FF hold miss on ``core_rst_n`` is gone (+10.0 ps, worst across the
partition edges +16.0 ps). Commit ``d3af557`` lets the ECO read the port
budgets on the extraction, so the hold pass now sees the path as sign-off does.
Flat timing failed in a new place instead::

   flat_timing: worst max path across a partition edge: result_ready[3] to u_partition3/u_result_fifo.stored[3]_reg/D, slack -25.7 ps
   flat_timing: func ss: setup WNS -25.7 ps, TNS -120.0 ps, hold WNS 24.2 ps, across partition edges setup -25.7 ps, hold 27.6 ps

Every failing path starts at ``result_ready[3]``. That input carries three
hold buffers from the FF hold pass (``hold10298``, ``hold8258`` and
``hold8259``, about 31 ps at FF and 95 ps at SS). ``result_ready[0]`` and
``[1]`` carry one each and ``result_ready[2]`` none. The hold slack at FF is
about the same on all four inputs (+20.1 to +24.4 ps in flat timing), so the
buffers pay for a later clock at ``u_partition3``. The late-derated mean clock
arrival of each partition's registers in the flat netlist:

.. list-table::
   :header-rows: 1

   * - Partition
     - SS
     - FF
   * - ``u_partition0``
     - 479.5 ps
     - 303.5 ps
   * - ``u_partition1``
     - 489.6 ps
     - 302.5 ps
   * - ``u_partition2``
     - 473.1 ps
     - 291.9 ps
   * - ``u_partition3``
     - 517.6 ps
     - 328.6 ps

At global route the tree step had balanced ``u_partition3`` to 1.9 ps before
the top's mean, with three delay buffers at its clock pin. After detailed route
it was about 46 ps after it, and the other partitions 10 to 30 ps after it. The
clock report still passed, because it judges the mean of all partition
registers (456.9 ps against the top's 444.7 ps at SS).

Fix (commit ``a89761c``): the first ECO pass, which already delays early
register leaves, balances each partition's clock pin again on the extraction,
with the tree step's window (12 ps early, 6 ps late) and delay cell. The
parasitics are not estimated again there, because that would replace the
extraction. Removing a delay buffer while the incremental global route was
open stopped the router with GRT-0703 (it merges the two nets' routes), so the
balance runs before the incremental route starts, and the nets into the
rewired clock buffers are reconnected once it has begun, so that it routes
them again::

   clock: u_partition0 registers +29.4 ps from the mean of 441.7 ps at ss, 0 delay buffers added, 0 removed
   clock: u_partition1 registers +11.2 ps from the mean of 441.7 ps at ss, 0 delay buffers added, 1 removed
   clock: u_partition2 registers +19.8 ps from the mean of 441.7 ps at ss, 0 delay buffers added, 0 removed
   clock: u_partition3 registers +8.2 ps from the mean of 441.7 ps at ss, 3 delay buffers added, 5 removed
   eco: 107 cells new, moved or resized, 2 partition clock nets rewired, 215 nets to route again

``u_partition0`` and ``u_partition2`` stay late, because their clock pins have
no delay buffer left to take out. ``u_partition3`` went back and forth before
it settled, since a BUFx2 moves it by about as much as the window is wide and
the new nets are timed without parasitics until the next extraction.

Results with the partitions balanced (run w7)
---------------------------------------------

The same routed database went through the five ECO passes of commit
``a89761c``. The FF hold pass changed 2,241 cells (2,362 before). The top's
sign-off passed again, and flat setup improved from -25.7 to -2.1 ps::

   SIGNOFF PASS ecmp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   flat_timing: worst max path across a partition edge: hit_hash_a[104] to u_partition3/h_hash_a[8]_reg/D, slack -2.1 ps
   flat_timing: func ss: setup WNS -2.1 ps, TNS -4.1 ps, hold WNS 24.2 ps, across partition edges setup -2.1 ps, hold 24.2 ps

The two failing paths (``hit_hash_a[104]`` and ``hit_acl_group[36]``) end at
hit registers of ``u_partition3``. They run through the partition's own hold
buffers and capture 30 ps before the flat reference register. With
``u_partition3`` now 8.2 ps after the top's registers but about 12 ps before
the other three partitions, and flat timing counting the budgets from the mean
of all registers (four fifths of them in the partitions), the hit inputs of
``u_partition3`` lost what the partition's own margin had left.

Fix (commit ``368ef5a``): the ECO balances the partitions to the mean of all
registers, each partition's registers counted at its pin's arrival plus the
partition's insertion. On the working build::

   clock: mean of 441.7 ps at ss over the level's registers, 471.6 ps with those of its blocks
   clock: u_partition0 registers -0.5 ps from the mean of 471.6 ps at ss, 0 delay buffers added, 0 removed
   clock: u_partition1 registers +6.3 ps from the mean of 471.6 ps at ss, 4 delay buffers added, 4 removed
   clock: u_partition2 registers -10.1 ps from the mean of 471.6 ps at ss, 0 delay buffers added, 0 removed
   clock: u_partition3 registers -2.3 ps from the mean of 471.6 ps at ss, 0 delay buffers added, 2 removed

The clock report of run w7 does not agree with the ECO's figures on where the
partitions sit. It puts the partitions' registers 9.1 ps before the top's at
SS (435.7 against 444.8 ps) and 22.5 ps before them at FF, where the ECO's
estimate (pin arrival plus the views' insertion of 195.1 ps) put them 8 to
29 ps after. The cause of that difference was not found in this round.

The run of that fix (run w8) did not finish. Its second pass (hold at FF,
2,254 cells changed) hit DRT-1231 again, and the kernel's out-of-memory killer
ended the new session's route, because a clean-checkout run and this pass
(whose own session keeps about 12 GB while the new one routes) together passed
the machine's 47 GB. The fallback then routed every net again from a new
global route. That route changed every wire after the pass's hold repair, so
the next FF pass found hold at -30.5 ps on scan inputs of the quality engine's
band registers, added 543 hold buffers, and could not place one of them::

   flow: 5_3_eco_p3_ff_before (ff): setup WNS 147.0 ps, TNS 0.0 ps, hold WNS -30.5 ps
   [INFO RSZ-0032] Inserted 543 hold buffers.
   [ERROR DPL-0036] Detailed placement failed.

So the effect of commit ``368ef5a`` on flat timing was not measured on the
working build. Two weaknesses of the ECO stand out from this run: a full
route as fallback leaves the pass's repairs timed on wires that no longer
exist, and a hold pass in the quality engine's crowded rows can fail to
legalize.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Before (w4, ECO of ``2237740``)
     - w6 (``73b38cc``)
     - w7 (``a89761c``)
   * - Top sign-off
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 30 passed
   * - Setup at SS / hold (worst corner)
     - +14.9 / +0.9 ps
     - +18.5 / +18.4 ps
     - +16.5 / +18.6 ps
   * - Flat func SS setup
     - +2.8 ps
     - -25.7 ps (``result_ready[3]``)
     - -2.1 ps (hit inputs of ``u_partition3``)
   * - Flat func FF hold
     - -8.6 ps (``core_rst_n``)
     - +10.0 ps
     - +6.9 ps
   * - Port skew / clock slew
     - 36.0 / 34.6 ps
     - 35.5 / 34.8 ps
     - 34.8 / 34.7 ps
   * - IR drop VDD / VSS
     - 1.50 / 1.79 %
     - 1.50 / 1.79 %
     - 1.50 / 1.79 %
   * - Cells / cell area
     - 21,003 / 2,692 um2
     - 21,199 / 2,707 um2
     - 21,064 / 2,697 um2

Shift mode passes flat timing in w6 and w7, and scan shift, the clock report
and the layout check pass on both. ``make handoff`` wrote all 22 views from the w7
layout and the partition of ``b8b58c4``. The w7 layout is the working build's final layout and the one shown
in the README.
