Release 1.0.1: the builds toward it
===================================

The sign-off of ``8832371`` (record *Two full builds of 8832371, and the top's
clock slew*) left two misses at the top: clock slew at TT (64.4 ps against
60 ps) and flat hold at FF (-7.6 ps, ``core_rst_n`` into
``core_reset_n_reg``). This record gives the builds that followed on a new
machine of the same kind. Each is a clean clone checked out at its commit and
built by ``make signoff`` with an empty ``HOME`` and the locked files beside
the checkout, mostly two builds of one commit side by side.

Three changes that were tried and withdrawn
-------------------------------------------

Commit ``217f670`` hangs a port register only on a leaf whose sinks' box stays
within the tree builder's cluster diameter (40 um), against the clock slew
miss. Commit ``ffebaed`` counts a partition's clock pin midway between its
early and late arrival, as the registers are counted, where it took the late
arrival. That bias (5 % of about 266 ps) left the partitions' registers about
13 ps earlier than the flow's estimate, so flat timing counted the port budgets
from a mean below the top's own, which is how ``core_rst_n`` read -7.6 ps flat
and at least +15.7 ps in the top's sign-off.

Both builds of ``ffebaed`` (runs relA and relB) stopped in the same place, the
top ECO's second SS pass::

   flow: 5_3_eco_p2_ss_before (ss): setup WNS -39.3 ps, TNS -4335.9 ps, hold WNS 9.9 ps
   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.
   Error: eco.tcl, 84 GRT-0703

The error came from ``repair_timing -setup`` right after its first iteration
line. Of its moves, buffer removal comes first in its sequence and is the one
that merges the routes of two nets, which is where the global router looks for
a segment at a pin (read, not traced in this run). Commit ``11d962c`` repairs
setup in the ECO without buffer removal. Its flow differs from
``ffebaed`` only in setup repair, which the first two passes do not run, so its
passes 2 to 4 were run on relA's database after pass 1, then the final stage,
``signoff run --only timing,clocks`` and flat timing in functional mode. Two
clean builds of ``11d962c`` were started too, and stopped in their top route
once this run had given its answer:

::

   FAIL  slack   setup/func/SS: -0.057006 ns, u_quality_engine.load_port[1]_reg/QN to
                 u_quality_engine.queue_port[8]_reg/D; 240 of 5879 endpoints miss
   FAIL  clocks  port_skew/func/SS/core_clk: 0.065405 ns (at most 0.05),
                 u_quality_engine.u_depth.value[1]_reg/CLK at 0.5224, mean 0.457; 3 of 60 port registers over
   FAIL  electrical  slew/func/FF: 26 pins over; worst _16219_/C 0.3395 ns (at most 0.32)
   flat_timing: func ss: setup WNS -57.0 ps, across partition edges setup -23.3 ps
                (core_reset_n_reg/QN to u_partition3/u_result_fifo.stored[1]_reg/D)
   flat_timing: func ff: hold WNS 7.6 ps (hit_valid[3] to u_partition3/u_control.taken_reg/D)

The midpoint count cured the flat hold miss, but the build as a whole was
further from sign-off than ``8832371``. What was read in it:

- The three port registers over the port skew limit (``u_depth.value[1]``,
  ``[5]`` and ``[15]``) were hung by ``217f670`` on ``clknet_leaf_0``, which the
  clock tree stage estimated 31 to 34 ps early, and each got a delay buffer.
  Routed, that leaf sits behind ``wire7304``, a repeater 117 um west of its
  driver ``clkbuf_3_5_0`` (142.6 ps for that stage at SS), and arrives at
  529.7 ps against the port registers' mean of 457 ps.
- The setup misses start at ``load_port[1]_reg``, whose select reaches 74
  loads through ``load_slew7885``. The far loads see up to 0.34 ns of slew at
  FF, and ``_16225_`` (``OR3x1``) takes 161 to 177 ps at SS. The launching
  leaf arrives at 509.6 ps and the capturing one at 404.4 ps. The resizer,
  timing the nets that it changes by their placement estimate, reported the
  path repaired (+15.3 ps) in pass 2 and again in pass 4. After the route of
  pass 4 nothing timed FF slew again.

Each of the three commits moves the ECO's path from its start, and no build
showed the two fixes together at sign-off, so ``28b0f61`` returned the clock
tree, the partition pin balance and the ECO's setup repair to those of
``8832371``, whose ECO closed at +17.7 ps of setup and +15.7 ps of hold.

Two passes on the closed layout
-------------------------------

Commit ``2830d66`` (with ``a498266`` and ``5b8f248``) keeps the five ECO passes of
``8832371`` unchanged and adds two, each in a session of its own with one
corner loaded:

- **Clock slew at TT** (``eco_upsize_clock_drivers``). A clock net's driver is
  upsized one size at a time while a register or macro clock pin on the net
  reads more than 55 ps at TT. Trunk nets, whose sinks are buffer inputs, are
  left as they are: the first trial upsized nine trunk buffers whose long wires
  read 60 to 300 ps at their ends and hardly changed.
- **Input hold against the flat mean** (``eco_repair_port_hold``). The mean
  clock arrival at FF is taken over the top's registers and again with the
  partitions' registers (pin midpoint plus the FF view's insertion), and each
  path from a ``core_clk`` data input into a top register gets delay buffers at
  its endpoint until its hold reaches the ECO's hold margin plus the
  difference of the two means. The first trial crashed (signal 11) reading a
  path found before a buffer went in, and now takes the endpoints first.

Trial of both passes on the closed layout of ``11d962c`` above (not a
sign-off; its setup miss is unchanged)::

   eco: 0 clock drivers upsized for a slew of at most 55.0 ps
   eco: mean clock arrival at ff 318.9 ps over the top's registers, 305.4 ps with the partitions',
        so input hold is repaired to 38.6 ps
   eco: core_reset_n_reg/D delayed by 1 buffers, hold 61.5 ps from core_rst_n
   eco: 15 input paths delayed
   flat_timing: func ff: hold WNS 8.7 ps, across partition edges hold 8.7 ps
   flat_timing: func ss: setup WNS -57.0 ps, across partition edges setup -23.3 ps

Two builds of ``5b8f248``
-------------------------

Runs relI and relJ built ``5b8f248`` side by side. They are byte-equal at every
stage of both levels: every stage database, all seven ECO pass databases, the
final database, DEF and netlist, and the partition's views. The SPEF files
differ only in their ``*DATE`` line, and the GDS files only in the dates of
their library and structure records (compared with those records blanked).
The partition also equals that of relA and relB (``ffebaed``) byte for byte,
and its figures are those of run A of ``8832371``, so the machine adds no
spread of its own: the clock slew pass found the same two leaves at the same
slews as run A's sign-off (64.4 and 63.1 ps).

Run relI's ``make signoff`` ended with exit status 2::

   SIGNOFF PASS ecmp_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   FAIL  slack   setup/func/SS: -0.029246 ns, load_sample_valid to u_quality_engine.u_load.port[5]_reg/D;
                 9 of 5879 endpoints miss, by 0.07915 ns in all
   FAIL  record  setup_slack_ns: -0.029246, recorded as 0.014947 (within 0.02)
   SIGNOFF FAIL ecmp_top (not signed off): 28 passed; failed: slack, record; not applicable: frozen, antenna, rebuilt, faults
   scan_shift: PASS ecmp_partition, 4 chains
   scan_shift: PASS ecmp_top, 20 chains
   flat_timing: func ss: setup WNS -25.3 ps, TNS -53.5 ps, hold WNS 25.7 ps, across partition edges setup 9.2 ps, hold 28.2 ps
   flat_timing: func ff: setup WNS 150.2 ps, TNS 0.0 ps, hold WNS 3.9 ps, across partition edges setup 150.2 ps, hold 3.9 ps
   flat_timing: shift ss: setup WNS 4778.5 ps, TNS 0.0 ps, hold WNS 25.7 ps, across partition edges setup 7509.2 ps, hold 28.2 ps
   flat_timing: shift ff: setup WNS 4857.3 ps, TNS 0.0 ps, hold WNS 3.9 ps, across partition edges setup 7673.8 ps, hold 3.9 ps
   clock_report: PASS ecmp_top ss, within 50.0 ps
   clock_report: PASS ecmp_top ff, within 50.0 ps
   check_floorplan: PASS ecmp_partition, 0 failures
   check_floorplan: PASS ecmp_top, 0 failures

Both misses of ``8832371`` are gone: the top's clock slew at TT read 55.4 ps
and the flat hold at FF +3.9 ps. The clock slew pass upsized the two leaf
buffers that run A's sign-off had named::

   eco: clkbuf_leaf_25_core_clk_regs now BUFx16f_ASAP7_75t_L, clock slew 57.0 ps, was 64.4 ps
   eco: clkbuf_leaf_78_core_clk_regs now BUFx16f_ASAP7_75t_L, clock slew 54.1 ps, was 63.1 ps

The input hold pass found the top's registers 22.3 ps later than the mean
with the partitions' (318.1 against 295.8 ps at FF; the clock report of the
final layout reads 318.1 and 294.1 ps) and delayed 41 input paths, most of
them sample inputs into the quality engine's port registers. Those paths are
also the quality engine's setup paths: with one ``BUFx2_ASAP7_75t_R`` at
their registers (35 to 41 ps each at SS), nine endpoints missed setup at SS
by up to 29.2 ps. The rest of the top's sign-off passed, with the figures in
the table below. The record check failed only on the setup figure.

Commit ``f61a3ab`` delays the control inputs alone (``core_rst_n``,
``cfg_phase`` and ``scan_in``). Its first six passes are those of
``5b8f248``, so its last pass was tried on relI's database after pass 5, then
its final stage and flat timing in functional mode (not a sign-off)::

   eco: mean clock arrival at ff 318.1 ps over the top's registers, 295.8 ps with the partitions',
        so input hold is repaired to 47.4 ps
   eco: core_reset_n_reg/D delayed by 1 buffers, hold 54.7 ps from core_rst_n
   eco: 6 input paths delayed
   flow: 6_final (ss): setup WNS 16.5 ps, TNS 0.0 ps, hold WNS 26.6 ps
   flat_timing: func ss: setup WNS 8.1 ps, TNS 0.0 ps, hold WNS 25.7 ps, across partition edges setup 8.1 ps, hold 27.2 ps
   flat_timing: func ff: setup WNS 151.2 ps, TNS 0.0 ps, hold WNS 4.9 ps, across partition edges setup 151.2 ps, hold 4.9 ps

The worst flat setup is ``result_ready[2]`` into ``u_partition2`` and the
worst flat hold ``hit_acl_group[32]`` into ``u_partition3``; neither is a path
that the pass changes.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - run A (``8832371``)
     - relI (``5b8f248``)
   * - Partition setup / hold
     - +15.2 / +9.9 ps
     - +15.2 / +9.9 ps
   * - Partition cells, cell area
     - 17,305, 2,287.2 um2
     - 17,305, 2,287.2 um2
   * - Partition IR drop, clock slew at TT, port skew
     - 0.46 %, 34.4 ps, 21.7 ps
     - 0.46 %, 34.4 ps, 21.7 ps
   * - Top setup / hold
     - +17.7 / +15.7 ps
     - **-29.2** / +15.2 ps
   * - Top cells, cell area, wire length
     - 21,506, 2,728.8 um2, 236,950 um
     - 21,561, 2,733.1 um2, 237,087 um
   * - Top clock slew at TT, port skew at SS
     - **64.4 ps**, 38.3 ps
     - 55.4 ps, 38.0 ps
   * - Top power
     - 166.21 mW
     - 166.22 mW
   * - Flat setup at SS / hold at FF
     - +8.2 / **-7.6 ps**
     - **-25.3** / +3.9 ps

Noted
-----

- The two new passes time one corner each, so the input hold pass cannot see
  what its buffers cost at SS. It now leaves the data inputs alone, which rests
  on the reading above that their flat hold was not the miss; a data input
  whose flat hold falls below zero would not be repaired.
- The clock slew pass keeps the leaves as wide as the tree stage made them
  (62 to 67 um of half-perimeter); the upsized driver leaves 57.0 ps at the
  estimate, 3 ps under the limit.
- Flat hold at FF stays thin (+3.9 ps in relI, +4.9 ps in the trial), on paths
  into the partitions.

Release build: relK of ``f61a3ab``
----------------------------------

Run relK built ``f61a3ab`` from a clean clone as above. A second clean build
(relM) ran beside it and was stopped in the top's detailed route to give relK
the machine; its partition equals relK's byte for byte (SPEF and GDS dates
aside), and so do its top stages up to global route. relK's top equals relI's
at every stage up to the sixth ECO pass, and its last pass and final stage
(``5_3_eco.odb``, ``6_final.odb``, ``.def``, ``.v``) equal the trial of that
pass on relI's database. No full second build of ``f61a3ab`` was run, so the
two builds that show the flow repeatable are those of ``5b8f248``.

The sign-off figures were recorded by ``signoff run NAME.toml --record`` at
each level, in a checkout of ``f61a3ab`` on relK's build and beside its
``make signoff``::

   SIGNOFF PASS ecmp_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ecmp_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Commit ``151319b`` holds those figures in ``runs/signoff.csv`` and nothing
else. relK's own ``make signoff`` (08:13, 2 h 40 min with
other builds beside it for most of that time) ended with exit status 0,
comparing with the figures of release 1.0 that ``runs/signoff.csv`` then
held::

   SIGNOFF PASS ecmp_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ecmp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   scan_shift: PASS ecmp_partition, 4 chains
   scan_shift: PASS ecmp_top, 20 chains
   flat_timing: func ss: setup WNS 8.1 ps, TNS 0.0 ps, hold WNS 25.7 ps, across partition edges setup 8.1 ps, hold 27.2 ps
   flat_timing: func ff: setup WNS 151.2 ps, TNS 0.0 ps, hold WNS 4.9 ps, across partition edges setup 151.2 ps, hold 4.9 ps
   flat_timing: shift ss: setup WNS 4778.5 ps, TNS 0.0 ps, hold WNS 25.7 ps, across partition edges setup 7508.1 ps, hold 27.2 ps
   flat_timing: shift ff: setup WNS 4857.3 ps, TNS 0.0 ps, hold WNS 4.9 ps, across partition edges setup 7674.8 ps, hold 4.9 ps
   clock_report: PASS ecmp_top ss, within 50.0 ps
   clock_report: PASS ecmp_top ff, within 50.0 ps
   check_floorplan: PASS ecmp_partition, 0 failures
   check_floorplan: PASS ecmp_top, 0 failures

The clock report and the floorplan check passed for the partition too. The
layout pictures in ``doc/images`` other than the partition's placement were
made from this build by ``make images routed-images``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ecmp_partition``
     - ``ecmp_top``
   * - Setup at SS / hold at FF
     - +15.2 / +9.9 ps
     - +16.5 / +15.4 ps
   * - Placed cells, cell area
     - 17,305, 2,287.2 um2
     - 21,514, 2,729.7 um2
   * - Wire length
     - 134,318 um
     - 236,985 um
   * - Clock slew at TT, port skew
     - 34.4 ps, 21.7 ps
     - 55.4 ps, 38.0 ps
   * - IR drop VDD / VSS
     - 0.46 / 0.237 % (at most 0.5)
     - 1.50 / 1.79 % (at most 2.5)
   * - Power
     - 38.47 mW
     - 166.22 mW
   * - Coverage, lines / branches
     - 100 / 100 %
     - 99.4 / 99.6 %
   * - Mutants, all / control
     - 29 of 30 / 14 of 20
     - 28 of 30 / 19 of 20

In a checkout of ``151319b`` on relK's build, ``make handoff`` rebuilt no stage
and ended with ``handoff: PASS, 22 views``. ``signoff run NAME.toml
--release`` then gave, each into its own folder::

   SIGNOFF PASS ecmp_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ecmp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

CI (``.ci/run`` in a clean clone with an empty ``HOME``) passed on
``151319b`` in 737 s, and on ``f61a3ab`` in 447 s.

A full second build of this flow (relN, of ``151319b``) and two builds of
``aee2f2a``, which adds a step against DRT-1231 to the ECO's route, were later
byte-equal to relK at every stage. Release 1.0.1 moved to ``aee2f2a`` (record
*DRT-1231 at its cause: a wire end on a worker edge*).
