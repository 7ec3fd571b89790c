DRT-1231 in the ECO's route: where the router raises it
======================================================

The ECO's route has stopped on a pin without access (DRT-1231) in some
builds of the flow before commit ``03fd40b``: on ``SE`` pins of
``SDFHx1_ASAP7_75t_L`` scan flops, once per affected build. None of the
builds of ``03fd40b`` and ``8832371`` met it (records *Repeatable mirroring:
two equal builds of the partition* and *Release 1.0.1*). This record gives
what was read and run to find its cause, and what is still not known.

Where the router raises it
--------------------------

The router's source (OpenROAD, ``FlexDRWorker::initNet_term_helper`` in the
detailed router's worker initialization) was read. A worker of the detailed
route builds each pin of a net that it routes from the pin's access points,
and keeps only the access points whose point lies inside the worker's own
route box. When none is left, it stops with DRT-1231. In an incremental
route such as the ECO's, a worker takes a pin in through the net's existing
wires in its extended box, not through the access points. So the error needs
a pin that the net's existing wires reach inside a worker while every one of
the pin's access points lies outside that worker's route box. The access
points are computed per class of instances (master, orientation and offset to
the tracks), on one instance of the class and its surroundings, in each
session of the router. This matches the flow's own observation that the
router can stop on a pin of a net that the ECO did not touch, and that the
route passes once the wires of that one net are taken off (the fallback's
first step in ``flow/eco.tcl``).

What was run
------------

On build A of ``8832371`` (record *Release 1.0.1*), partition:

- the router's pin access step (``pin_access``, M2 to M7, 4 threads) on
  ``5_1_grt.odb``: 19,948 instances in 253 classes, 62,006 cell pins, no
  cell pin without an access point, and no cell pin without a preferred
  access point after the router's choice among neighbours;
- the same step in two sessions, on the routed ``5_2_route.odb`` and on the
  ECO's ``5_3_eco_unrouted.odb`` (after its 94 changed cells were legalized):
  the preferred access point of the ``SE`` pin of all 2,286 scan flops, and
  their pin access class, were the same in both sessions.

Of the 2,286 scan flops, 2,228 are ``SDFHx1_ASAP7_75t_L``, so that every
DRT-1231 seen so far was on that master says little by itself.

What is not known
-----------------

- No database with DRT-1231 was at hand in this session: the builds of
  ``43e0838`` that met it were on a machine that has since been replaced,
  and no build of the current flow has met it. The mechanism above was
  therefore not seen on a failing pin, and no placement rule that avoids it
  was found or tried.
- The two leads of record *Repeatable mirroring: two equal builds of the
  partition* stand untested: the detailed placement in the global route
  stage and in the ECO runs without the one-site padding, and facing ``SE``
  bars of flops in adjacent rows meet at one M2 rail. In build B of
  ``43e0838`` the failing pin's neighbours in its row were two sites away,
  so the missing padding was not what placed them there.
- The fallback in the ECO is kept unchanged. When it is taken it prints
  ``eco: the route of the changes ended with ...`` and the name of each
  pin. When the retry with those nets cleared fails too, every net is routed
  again from a new global route, and a route that still leaves violations
  stops the stage with an error.
