Eppingen-ECMP integration notes
===============================

Eppingen-ECMP resolves a route or ACL hit to a next-hop index and an egress
port for the four ingress pipelines of the leaf switch. It is delivered as the
hardened top ``ecmp_top``, which contains four placements of the hardened
partition ``ecmp_partition``. You place the top as one block, with its south
edge towards the four pipelines and its north edge towards the register bus,
the egress sample buses and the clock controller. The ports, registers and
behaviour are given in Eppingen-ECMP interface. These notes cover what you need
to place, connect, clock, feed and time the block.

The layout figures in these notes are those of release 1.0.1 (commit
``aee2f2a``), which supersedes release 1.0. They come from one ``make
signoff`` from a clean checkout of ``f61a3ab`` in run relK, which gave SIGNOFF
PASS at both levels and passed flat timing, followed by ``make handoff`` on
that build. The clean builds of ``aee2f2a`` (runs relR and relS) gave
byte-equal layouts (run records *Release 1.0.1: the builds toward it* and
*DRT-1231 at its cause: a wire end on a worker edge*). ``make
integration-figures`` prints the figures from such a build, each with the file
that it comes from.

Outline and pins
----------------

The figures below are read from the final databases of the release run.

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Core (um)
     - Placement
   * - ``ecmp_top``
     - 529.20 x 149.04 (78,872 um2, 3.55:1)
     - 527.04 x 146.88
     - partitions at x = 53.57, 174.53, 295.49 and 416.45 um, y = 8.64 um,
       with 9.72 um channels. The west column is 52.5 um wide, with the two
       quality SRAMs at its south end, and the north strip is 16.2 um high.
   * - ``ecmp_partition``
     - 111.24 x 123.12 (13,696 um2, 1:1.11)
     - 109.08 x 120.96
     - descriptor SRAMs in the west column, member pairs east of the middle,
       flowlet regfiles as a column pair along the east edge

Every signal pin of both levels is on M5, on the north or the south edge. No
pin is on the east or west edge.

.. list-table::
   :header-rows: 1

   * - Level
     - Edge
     - Ports
     - Pins
     - Layer
   * - ``ecmp_top``
     - south
     - ``hit_*``, with ``hit_ready``
     - 404
     - M5
   * - ``ecmp_top``
     - south
     - ``result_*``, with ``result_ready``
     - 160
     - M5
   * - ``ecmp_top``
     - north
     - ``axi_*``
     - 106
     - M5
   * - ``ecmp_top``
     - north
     - ``load_sample_*``, ``depth_sample_*``
     - 50
     - M5
   * - ``ecmp_top``
     - north
     - ``scan_en``, ``scan_in``, ``scan_out``
     - 41
     - M5
   * - ``ecmp_top``
     - north
     - ``core_clk``, ``core_rst_n``, ``cfg_rst_n``, ``cfg_phase``
     - 4
     - M5
   * - ``ecmp_top``
     - over the die
     - ``VDD``, ``VSS``
     - 52 and 53 straps
     - M9
   * - ``ecmp_partition``
     - south
     - ``hit_*``, ``result_*``
     - 141
     - M5
   * - ``ecmp_partition``
     - north
     - ``table_*`` 79, ``quality_*`` 12, ``time_*`` 117, scan 9,
       ``core_clk`` and ``core_rst_n``
     - 219
     - M5
   * - ``ecmp_partition``
     - over the core
     - ``VDD``, ``VSS``
     - 23 straps each
     - M6

Each south pin of the top sits directly below the partition pin that it feeds,
so the pins of pipe *p* lie under ``u_partition``\ *p*, pipe 0 at the west end.
In this layout pipe 0 spans x = 73.4 to 87.5 um and pipe 3 x = 436.3 to
450.4 um, at the pitch of the partitions (120.96 um).

The north pins are placed by the pin placer and can move from one build to the
next, so take their positions from the LEF. In this layout the sample pins lie
at x = 46.4 to 51.5 um, over the north end of the west column, and the
AXI4-Lite pins at x = 93.0 to 103.1 um, over partition 0. ``cfg_rst_n``,
``core_rst_n`` and ``cfg_phase`` are at x = 264.5 to 264.7 um, ``core_clk`` at
x = 274.7 um and ``scan_en`` at x = 487.2 um. The scan ports of partition *p*
stand over the partition's own scan pins, and those of the top's own chains
(bits 19:16) at x = 46.0 to 51.4 um.

Inside the top, signals route on M2 to M7 and the partition on M2 to M6. The
supply grid of the top has M1 and M2 rails, straps on M5 to M9, and M7 straps
over each partition that land on its M6 supply pins.

Clocks
------

``core_clk`` is the only clock pin. It runs at 1.0 GHz in ``func`` and at
100 MHz in ``shift``.

``cfg_clk`` (500 MHz) is made inside the top. A kit clock gate passes every
other ``core_clk`` pulse, enabled by the registered ``cfg_phase`` input, so
you drive ``cfg_phase`` from the clock controller, high in every other
``core_clk`` cycle. ``cfg_clk`` rises on the ``core_clk`` edge that begins each
cycle in which ``cfg_phase`` is high. If ``cfg_phase`` is launched high at edge
*e*, it is registered at edge *e+1* and the gate passes the pulse of edge
*e+2*. Your AXI4-Lite master must be clocked on those same edges, for example
from a clock gate of your own enabled by the same phase. Keep ``cfg_phase``
toggling from power-up on, also while the resets are low, because
``cfg_rst_n`` is sampled by ``cfg_clk``. Neither reset touches the divider.

The SDC defines ``cfg_clk`` as a clock generated from ``core_clk`` at
``u_clock_divider.u_clock_gate.u_icg/GCLK``, with the edges ``{1 2 5}`` in
``func`` and ``-divide_by 1`` in ``shift``, where every clock gate is open
through its test enable. Both clocks hang on one tree, so paths between them
are timed as synchronous.

In ``shift``, the kit's clock gates carry their open-gate arc for the falling
edge only, under a condition that the constant test enable makes true, and
OpenSTA then disables the gate's unconditional arc. No rising edge passes the
gate, so the ``cfg_clk`` registers are timed without the latency up to the
gate, and the registers behind clock gates are not timed at all. The project's
timing scripts read the kit's clock-gate libraries with that condition removed
(run record *Flat timing in shift mode through the configuration clock gate*).
If you time ``shift`` with OpenSTA or OpenROAD, do the same.

Insertion delay and skew
~~~~~~~~~~~~~~~~~~~~~~~~

The clock report of ``make check-clocks`` was run on the release run's layouts,
from the ``core_clk`` pin to the clock pins of the registers, one corner a
session, with the port driven as in the SDC.

.. list-table::
   :header-rows: 1

   * - Corner
     - Registers
     - Insertion (ps)
     - Mean (ps)
     - Skew (ps)
   * - SS
     - all 11,533
     - 396.4 to 524.5
     - 453.3
     - 128.1
   * - SS
     - the top's own 2,349
     - 396.4 to 480.9
     - 457.1
     - 84.5
   * - SS
     - the partitions' 9,184
     - 432.1 to 524.5
     - 452.4
     - 92.4
   * - SS
     - 742 port registers
     - 418.0 to 480.9
     - 457.0
     - 63.0
   * - FF
     - all 11,533
     - 268.6 to 340.5
     - 294.1
     - 71.8
   * - FF
     - the top's own 2,349
     - 268.6 to 340.5
     - 318.1
     - 71.8
   * - FF
     - the partitions' 9,184
     - 270.5 to 331.6
     - 287.9
     - 61.1
   * - FF
     - 742 port registers
     - 272.6 to 332.2
     - 296.8
     - 59.6

The top's sign-off run puts its ``core_clk`` port registers within 38.0 ps of
their mean at SS (``u_quality_engine.u_depth.band[447]_reg`` is the farthest),
33.1 ps at TT and 30.5 ps at FF, and its ``cfg_clk`` port registers within
10.0 ps at every corner, with 55.4 ps of clock slew at TT. The ``cfg_phase``
register is delayed at its clock pin to the port registers' mean.

The partition alone, from its own clock pin with the port driver of its SDC,
gives 224.7 to 308.8 ps (mean 239.5 ps, skew 84.1 ps) at SS and 127.6 to
173.0 ps (mean 137.5 ps, skew 45.4 ps) at FF in the same clock report. Its
sign-off run puts its port registers' mean at 239.3 ps (SS), 174.3 ps (TT) and
137.4 ps (FF), with 21.7 ps of port skew at SS and 34.4 ps of clock slew at
TT. Its Liberty views are written without the port driver and with 22 ps of
slew at the clock pin, and there the registers see 179.8 to 263.9 ps (mean
194.7 ps) at SS, 136.6 to 195.2 ps (mean 147.8 ps) at TT and 110.9 to
156.3 ps (mean 120.7 ps) at FF.

The port budgets count from the mean register (next section), so balance your
own registers to the block's registers, that is, to the ``core_clk`` pin plus
the mean that the top's SDC counts from. For ``core_clk`` that is 456.0 ps at
SS, 367.7 ps at TT and 318.3 ps at FF, and for ``cfg_clk`` 475.1, 372.6 and
315.6 ps (the port registers' means in the top's sign-off run).

Port budgets
------------

The top is closed with these external delays in ``func``. Each delay counts
from the clock edge at the register whose arrival is nearest the mean arrival
of that clock's registers in the layout. An input must therefore arrive no
later than its input delay after that edge, and no earlier than the edge
itself (every minimum delay is 0 ps). Your side must use no more than these
delays.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay (ps)
     - Output delay (ps)
   * - ``hit_valid`` and the ``hit_`` data
     - ``core_clk``
     - 650
     -
   * - ``hit_ready``
     - ``core_clk``
     -
     - 650
   * - ``result_ready``
     - ``core_clk``
     - 500
     -
   * - ``result_valid``, ``result_next_hop``, ``result_port``,
       ``result_length``
     - ``core_clk``
     -
     - 450
   * - ``load_sample_*``, ``depth_sample_*``
     - ``core_clk``
     - 500
     -
   * - ``core_rst_n``, ``cfg_phase``, ``scan_en``, ``scan_in``
     - ``core_clk``
     - 500
     -
   * - ``scan_out``
     - ``core_clk``
     -
     - 500
   * - ``axi_*``
     - ``cfg_clk``
     - 900
     - 900
   * - ``cfg_rst_n``
     - ``cfg_clk``
     - 500
     -

Every input is modelled as driven by ``BUFx2_ASAP7_75t_L`` and every output as
loaded with 10 fF. Setup uncertainty is 30 ps and hold uncertainty 8 ps, with
5 % OCV on cells and wires and 10 % on the memory macros. ``hit_ready`` comes
straight from a flop, so your lookup stage can use it in the same cycle. In
``shift`` every port has 2,000 ps of input and output delay, with the AXI4-Lite
ports and ``cfg_rst_n`` on ``cfg_clk``.

Synthesis keeps a mux enable, and no clock gate, on every register whose enable
follows an input port, because a gate's enable is timed against the gate's own,
earlier clock, and a port budget leaves too little time for that. In each
partition these are the result head register, the ring pointers and the entry
count behind ``result_ready``, and the table command registers behind
``table_valid``. The result FIFO writes every push into the entry at its write
pointer, so its entries' enables do not follow ``result_ready``.

The partition's SDC gives each crossing of the top 50 ps, so it has 700 ps on
the ``hit_*`` inputs and ``hit_ready``, 500 ps on the result outputs and
550 ps on ``result_ready``. The north broadcast has 600 ps in both directions,
and every other port 500 ps. The partition's Liberty views, written in the
release run from its final layout, turn these into the arcs below, worst over
the bits of each group, relative to the partition's ``core_clk`` pin.
Clock-to-output is read at a 10 fF load.

.. list-table::
   :header-rows: 1

   * - Partition pins
     - Arc
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``hit_*`` inputs
     - setup / hold
     - -0.7 / 104.7
     - -17.9 / 91.7
     - -23.9 / 82.0
   * - ``result_ready``
     - setup / hold
     - 148.8 / 81.6
     - 113.3 / 60.3
     - 95.6 / 47.9
   * - ``table_*``, ``quality_*``, ``time_*`` inputs
     - setup / hold
     - 76.9 / 128.1
     - 71.6 / 101.8
     - 79.6 / 87.4
   * - ``core_rst_n``
     - setup / hold
     - 98.7 / 92.8
     - 58.4 / 83.8
     - 38.4 / 78.4
   * - ``hit_ready``
     - clock to output
     - 419.8
     - 306.5
     - 240.5
   * - ``result_*`` outputs
     - clock to output
     - 502.5
     - 355.8
     - 272.4
   * - ``table_done``
     - clock to output
     - 404.6
     - 292.7
     - 229.8

Each input check in these views holds at one input slew. The views are written
with ideal data edges, which keeps their hold checks pessimistic, and with the
clock pin at 22 ps, the slew that the top's clock buffer gives it at SS. Every
data input carries a max_transition of 100 ps, so keep each partition input's
edge within 100 ps. The top does so with repeaters along the north strip. On an
earlier layout without that bound, a broadcast bit reached ``u_partition3``
with a 1.5 ns edge, which cost 240 ps inside the partition and did not show in
the view. The top's own Liberty from ``make handoff`` is written the same way
and bounds each of its 543 data input bits at 100 ps. Its arcs are not
tabulated here.

The top's sign-off run on these layouts passes setup in both modes at every
corner, worst +16.5 ps at SS inside the quality engine, and hold, worst
+15.4 ps at FF into the scan input of
``u_quality_engine.u_depth.band[425]_reg``. Every partition input sees an edge
within its 100 ps bound (79.5 ps at worst, at
``u_partition2/time_timeout[30]``).

The flat timing of the top with its four partitions, each from its own netlist
and parasitics, passes in both modes: setup +8.1 ps at SS (``result_ready[2]``
into ``u_partition2``), hold +25.7 ps at SS and +4.9 ps at FF. The worst hold
path at FF crosses a partition edge (``hit_acl_group[32]`` into
``u_partition3``). Flat timing counts the input delays from the mean of every
register of the flat netlist (294.1 ps at FF in the clock report above), about
24 ps earlier than the mean of the top's port registers (318.3 ps) that the
top's sign-off counts from. The margins are thin, so time the block flat with
the netlists and SPEF of both levels if your side uses the whole budget.

Resets
------

Both resets are synchronous and active low, and either can be asserted alone.
At power-up, assert both together with ``core_clk`` and ``cfg_phase`` running,
and hold each low for at least 2 cycles of its own clock. Each is timed as an
input against its own clock (see Port budgets), so release it synchronously to
that clock.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Resets
     - Leaves running
     - After release
   * - ``core_rst_n``, sampled by ``core_clk`` through one register in the
       top and one in each partition
     - the partitions (pipeline, result FIFO, bands, and the flowlet table
       by a clear), the table distributor, the time, the quality engine (its
       state SRAMs by a clear), the settings and the drop counters
     - the AXI4-Lite channel and the command registers. The descriptor and
       member tables keep their contents.
     - ``hit_ready`` rises after the 128-cycle flowlet clear and after any
       held table command, which is written again in all four partitions.
       Without a held command it rises on all four pipes 130 cycles after the
       edge that samples ``core_rst_n`` high. ``STATUS.QUALITY_READY`` sets
       after the 256-cycle state clear. An AXI4-Lite access that waits through
       the reset is taken on the second ``cfg_clk`` edge after the edge that
       samples ``core_rst_n`` high.
   * - ``cfg_rst_n``, sampled by ``cfg_clk``
     - the AXI4-Lite channel state and the command registers
       (``TABLE_SELECT`` to ``TABLE_CONTROL``)
     - lookups, samples, the settings and the time. A table command that the
       distributor holds completes.
     - AXI4-Lite is ready in the first ``cfg_clk`` cycle. ``BUSY`` reads 1
       until a held command has completed.

While the core domain is in reset, ``hit_ready`` and ``result_valid`` are low,
samples are ignored and not counted, and every AXI4-Lite ready is low. While
``cfg_rst_n`` is low, every AXI4-Lite ready is low. A table command that meets
both resets together (their low periods overlap) is dropped and must be issued
again. One reset after the other, in either order, keeps the command as each
reset alone does. The table distributor samples both resets on ``core_clk`` to
tell the two cases apart.

Scan
----

Scan is full and mux-based. ``scan_en`` selects shift, and in ``shift`` it also
opens every clock gate, so ``cfg_clk`` equals ``core_clk``. The top has 20
chains, stitched by location after placement and again in the order of the
clock tree after it is built.

.. list-table::
   :header-rows: 1

   * - Chains
     - Ports
     - Flops
     - Lockup latches
   * - ``u_partition``\ *p*, chains 0 to 3
     - ``scan_in[4p+3:4p]``, ``scan_out[4p+3:4p]``
     - 571, 572, 571, 572
     - none
   * - the top's own logic, chains 0 to 3
     - ``scan_in[19:16]``, ``scan_out[19:16]``
     - 586, 587, 586, 587
     - one, on bit 19

The chain lengths are from the placement logs of the release run. The top's
chain on bit 19 passes from ``core_clk`` to ``cfg_clk`` flops (138 in all)
through ``scan_lockup_0``, because the gated ``cfg_clk`` arrives later than
``core_clk`` in ``shift``. The scan flops (``SDFH``) have an inverting output
only, so the data inverts at every flop, and a chain of odd length returns its
pattern inverted. Take the chains from
the hand-off netlist for ATPG. The project's scan shift simulation
(``make check-scan``) passes on the final netlists named at the beginning of
these notes, 4 chains in the partition and 20 in the top.

Power
-----

The top is fed on M9 from the chip's bumps. Its M9 straps are 1.6 um wide, with
a strap of each rail every 10 um. Its M8 straps are 1.6 um wide, some of the
VDD straps 0.8 um, with a strap of each rail every 10.8 um. The kit's rules
allow no M8 or M9 strap wider than 2 um. Below them, M7 straps every 10.8 um
join each partition's M6 pins. Each rail is fed from its own array of bumps
with a 40 um pitch, 39 for VDD (13 by 3) and 36 for VSS (12 by 3), and the VSS
array is offset from the VDD array by 20 um in both directions. Each bump is
taken as a 16 um pad on the kit's pad layer above M9, which reaches every M9
strap of its own rail under it through vias, at points 2 um apart along the
strap. These are the points of the top's sign-off configuration, generated from
its floorplan database by ``scripts/power_sources.py``. Give the top bumps at
these places, or run the IR analysis again with yours. The sign-off's IR
analysis takes the feed points as ideal supplies, so the drop in the chip grid
up to them is not part of the figures below.

The IR limit is 3 % of 0.7 V on each rail, shared between the levels because
their drops add. The figures are static drop.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - Measured
     - Run
   * - ``ecmp_partition``, fed at its 23 M6 pins a rail
     - 0.5 % (3.5 mV)
     - 0.460 % (3.22 mV) on VDD, 0.237 % (1.66 mV) on VSS
     - the partition's sign-off run in the release run
   * - ``ecmp_top``, fed from its bumps on M9
     - 2.5 % (17.5 mV)
     - 1.50 % (10.5 mV) on VDD at ``u_partition3``, 1.79 % (12.6 mV) on VSS
       at ``u_partition0``
     - the top's sign-off run in the release run

The partition draws 38.5 mW on the workload at TT, 33.0 mW of it in the
macros (its sign-off run in the release run). The macro figure rests on
the kit's typical-only SRAM Liberty and on adders of 3 mW for each
``fakeram_256x64`` and 2.5 mW for each ``fakeregfile_128x64``, and is an
estimate. The top draws 166.2 mW on the same workload (its sign-off run on
the layout of these notes), 160.8 mW of it in its macros, where each partition
counts with the 38.47 mW of its own run.

The two levels together drop 1.50 % + 0.46 % = 1.96 % on VDD and 1.79 % +
0.24 % = 2.03 % on VSS, within the 3 % limit. The analysis draws each
partition's current at one node at its centre, so the top's figure includes
the spreading from the M7 straps into that node.

Programming
-----------

Every register write must use ``axi_wstrb`` 0xF, and a write that returns
SLVERR has no effect. To write one table row:

#. Read ``TABLE_CONTROL`` until ``BUSY`` is 0.
#. Write ``TABLE_SELECT`` (0 descriptors, 1 members, 2 flowlets).
#. Write ``TABLE_ADDRESS`` with the row, word or entry.
#. Write ``TABLE_DATA_LOW`` and ``TABLE_DATA_HIGH``.
#. Write 1 to ``TABLE_CONTROL`` (``GO``).
#. Read ``TABLE_CONTROL`` until ``BUSY`` is 0. The row is then in all four
   partitions.

The command registers keep their values between commands, so you need to
rewrite only what changes. Write both halves of every descriptor and member
row, and keep a copy of the tables in software, because they cannot be read
back. To change a group without a lookup seeing a mix of old and new members,
write its new members into unused rows first and then rewrite its descriptor
row. The table layouts, the register limits and the rules for dynamic groups
and samples are in Eppingen-ECMP interface, Tables and Registers.
