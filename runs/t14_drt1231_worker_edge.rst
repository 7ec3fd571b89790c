DRT-1231 at its cause: a wire end on a worker edge
==================================================

The ECO's incremental route has stopped on a pin without access (DRT-1231) in
some builds of earlier flows, always on the ``SE`` pin of an ``SDFHx1`` scan
flop. No database with the error was at hand until this run (record *DRT-1231
in the ECO's route: where the router raises it*). This record gives the
reproduction, the cause and the fix.

Reproduction
------------

Two clean builds of the partition of release 1.0 (commit ``43e0838``) were
run side by side, to ``5_3_eco.odb`` (runs relP and relQ). As in record *Two
builds of the release commit on one machine*, they parted at the clock tree
stage. Both ECO routes stopped on the same pin, which is also the pin of build
B on the earlier machine::

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 50% with 130 violations.
   [ERROR DRT-1231] Pin s5_length\[1\]_reg/SE does not have access point
   eco: the route of the changes ended with {s5_length\[1\]_reg/SE}, so it runs again in a new session
   eco: wires of net3063 taken off for s5_length\[1\]_reg/SE
   flow: 5_3_eco: 0 routing violations

A plain incremental ``detailed_route`` on relQ's routed database
``5_2_route.odb``, before any ECO change, stopped on the same pin at the same
point. The error therefore comes from the routed wires that the ECO starts
from, not from the cells that it adds or moves.

Cause
-----

The pin is an M2 bar from x = 23.917 to 24.935 um at y = 3.735 um. Its net
(``net3063``, 17 scan enable loads) comes in from the west on the bar's own
track, in two pieces that meet at x = 23.940 um and end at 23.949 um. The
router's preferred access point of the pin is on the east M1 stub, at
x = 24.921 um. The global route cells are 0.57 um wide, and the first
iteration of the detailed route tiles the layout into workers of seven cells
from the origin, so x = 23.940 um (42 cells) is a worker edge.

In an incremental route, a worker finds the pins of a routed net through the
ends of the net's wires inside its box, and an end on the box's edge counts as
inside. It then keeps only those access points of the pin that lie inside its
box, and stops with DRT-1231 when none is left (``FlexDRWorker`` in the
router's source, as read for the earlier record). The worker west of
x = 23.940 um takes the pin in through the wire end on its edge, while every
access point of the pin lies east of it.

Placement sets up this case only in part. The ``SE`` bar of an ``SDFHx1`` is
1.02 um long and the worker edges are 3.99 um apart, so about one flop in four
has its bar cut by an edge. The error also needs a wire that ends exactly on
the edge inside the bar, with the pin's access points all on the far side. In
every ECO route of the release build of 1.0.1 (relK), 2,852 to 3,432 nets had
a cell pin cut by an edge, and none of their wires ended there. Keeping scan
flops off every seventh cell line would not be a placement rule that the
design needs, so the fix is in the route step.

Fix
---

Commit ``aee2f2a`` adds ``eco_clear_worker_edge_pins`` ahead of each ECO
route. It takes the wires off every net that ends on a first-iteration worker
edge inside a cell pin which that edge cuts, so that the router routes the net
again from its access points. The new-session route stays as a guard, and
still logs when it is taken.

.. list-table::
   :header-rows: 1

   * - Database
     - Nets with a cell pin cut by an edge
     - Nets cleared
     - Incremental route
   * - relQ ``5_3_eco_unrouted.odb``, without the step
     - (not run)
     - none
     - DRT-1231 on ``s5_length[1]_reg/SE``
   * - relQ ``5_3_eco_unrouted.odb``, with the step
     - 2,889
     - ``net3063``
     - 0 violations after four iterations (399, 16, 14, 0), in one session
   * - relP ``5_3_eco_unrouted.odb``, with the step
     - 2,889
     - ``net3063``
     - not run
   * - relK partition and the top's seven ECO routes, with the step
     - 2,852 to 3,432
     - none
     - not run (nothing changed)

The step took 2.4 s on the partition.

Builds with the step, and a second build of the release flow
------------------------------------------------------------

Three clean builds ran side by side by ``make signoff``, each in a clone of
its own with an empty ``HOME``: relN of ``151319b`` (the flow of ``f61a3ab``,
a second build of release build relK) and relR and relS of ``aee2f2a``. Each
ended with exit status 0 (9,301, 9,529 and 9,558 s, with a load of about 20 on
15 cores during the routes), SIGNOFF PASS at both levels (29 and 30 passed)
and every project check passing. In relR and relS the step cleared nothing in
any ECO route::

   eco: 2852 nets with a cell pin cut by a worker edge, 0 of them ending there cleared
   eco: 3044 nets with a cell pin cut by a worker edge, 0 of them ending there cleared
   ...
   eco: 3432 nets with a cell pin cut by a worker edge, 0 of them ending there cleared

Every stage output of the three builds is byte-equal to relK's at both levels:
synthesis, floorplan, placement, clock tree, both routes, each of the top's
seven ECO passes, the final databases, DEF, netlists and the partition's
views. The SPEF files differ only in their ``*DATE`` line, and the GDS files
only in their BGNLIB and BGNSTR date records. The flat timing and clock report
logs are equal too.

.. list-table::
   :header-rows: 1

   * - Figure
     - relK (``f61a3ab``)
     - relN (``151319b``)
     - relR, relS (``aee2f2a``)
   * - Partition setup / hold
     - +15.2 / +9.9 ps
     - +15.2 / +9.9 ps
     - +15.2 / +9.9 ps
   * - Top setup / hold
     - +16.5 / +15.4 ps
     - +16.5 / +15.4 ps
     - +16.5 / +15.4 ps
   * - Flat setup at SS / hold at FF
     - +8.1 / +4.9 ps
     - +8.1 / +4.9 ps
     - +8.1 / +4.9 ps
   * - Cell area, partition / top
     - 2,287.2 / 2,729.7 um2
     - 2,287.2 / 2,729.7 um2
     - 2,287.2 / 2,729.7 um2
   * - Power, partition / top
     - 38.47 / 166.22 mW
     - 38.47 / 166.22 mW
     - 38.47 / 166.22 mW

The only figures that differ between the sign-off reports are run times, such
as that of the RTL simulation.

Release 1.0.1 at ``aee2f2a``
----------------------------

In the checkout of ``aee2f2a`` on relR's build, ``signoff run NAME.toml
--record`` at each level wrote ``runs/signoff.csv`` again, and it came out
equal to the figures recorded from relK (no line changed). ``make handoff``
rebuilt no stage and ended with ``handoff: PASS, 22 views``, and ``signoff run
NAME.toml --release``, each level into its own folder, gave::

   SIGNOFF PASS ecmp_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ecmp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

CI (``.ci/run`` in a clean clone with an empty ``HOME``) passed on
``aee2f2a`` in 499 s. Release 1.0.1 is therefore declared at ``aee2f2a`` in
place of ``151319b``, whose layouts and figures it equals.

What was not run or not covered
-------------------------------

- The fix was run on relQ's database in a session of its own, not inside the
  ECO stage of ``43e0838``, whose flow it does not belong to.
- It checks the edges of the first iteration only. Later iterations shift the
  workers and run only where markers are; a wire end on one of their edges
  was not looked for.
- The pin's access points were not listed from the router's own session,
  because the database's access points of a master pin are not reachable from
  Tcl or Python in this OpenROAD. The step therefore clears such a net whether
  or not the pin has an access point on the near side as well.
- The failing pin of the other machine's rebuild
  (``u_result_fifo.store[2][13]_reg/SE``) and the top's earlier failures on
  band registers were not examined, since their databases are gone.
