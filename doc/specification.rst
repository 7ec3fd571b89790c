Eppingen-ECMP specification
===========================

Eppingen-ECMP resolves a route or ACL hit to a next-hop index and an egress
port for the four 1.6 Tb/s ingress pipelines of the leaf switch. It is built on
ASAP7 at 1.0 GHz with the SRAM release that withdraws the ``fakeram_256x128``
shape. The resolution partition ``ecmp_partition`` is hardened once and placed
four times, as ``u_partition0`` to ``u_partition3``, one for each pipeline. The
top ``ecmp_top`` holds the register block, the table distributor, the global
time and the port quality engine. Each partition resolves one hit per cycle.

Everything that can be seen at the ports and registers is given in the
Eppingen-ECMP interface, which you should read first. This document explains
how the design meets it, and derives the sizes, margins and budgets that the
flow and the testbench check.

Normal operation
----------------

A hit carries a group pointer, two flow hashes and the packet length. The
partition reads the group's descriptor, which gives the first member, the member
count, a dynamic flag and a timeout index. A static group picks one member by
``hash_a``. A dynamic group picks a row of four members by ``hash_a`` and then
looks up its flowlet entry by ``hash_b``. A fresh entry keeps its member, so
the packets of one burst stay in order. An entry that has expired moves to the
candidate with the lowest quality band. The result carries the member's next
hop, its egress port and the packet length, in hit order. The exact rules are
in Eppingen-ECMP interface, Resolution.

You program the descriptor, member and flowlet tables through AXI4-Lite table
commands, which the distributor writes into all four replicas. The settings
(prescaler, timeouts and band thresholds) are written directly. Load and
queue-depth samples from the egress side are folded into per-port averages, and
every band change is broadcast to the four partitions.

Partition pipeline
------------------

The resolution latency is 8 cycles from the hit register (H) to the result
register (S8). The limit is 10, so 2 stages are left for timing fixes. The
pipeline never stalls. The result register is the head of a 12-entry result
FIFO, and ``hit_ready`` is low whenever its free entries do not cover the packets
in flight, so an SRAM output never has to be held. The 12 entries cover the 10
packets that can be in flight at the latency limit, the one taken in the cycle
in which the registered ``hit_ready`` falls, and the head.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - H
     - Hit register. ``hit_ready`` comes from a flop. The override bit and both
       group pointers are registered without selection.
   * - S1
     - Select the group pointer and address the descriptor SRAMs (pointer bit 9
       picks the macro, bits 8:1 the row, bit 0 the 32-bit half).
   * - S2
     - Register the descriptor.
   * - S3
     - Multiply ``hash_a[15:0]`` by the member count. No divider is used.
   * - S4
     - Add the base, decode the pair select and address the member SRAMs.
   * - S5
     - Register the member row as four 32-bit members. Address the flowlet
       regfiles with ``hash_b[10:0]`` (bits 10:9 pick the regfile, bits 8:2 the
       row, bits 1:0 the entry).
   * - S6
     - Four 256-way quality lookups, one for each candidate's port, registered
       as bands. Register the flowlet row and the one-hot bypass select.
   * - S7
     - Best-pick, flowlet decision and static member select. Issue the flowlet
       write-back, which lands at the end of the stage.
   * - S8
     - Result register, the FIFO head, on ``result_*``.

Flowlet bypass
~~~~~~~~~~~~~~

The flowlet row is read at the end of S5 and a decision is written at the end
of S7. When a packet reads its row, the packet directly ahead has not decided
yet, and the one ahead of that writes on the same edge as the read, for which
the regfile returns the old row. Both decisions are missing from the row that was
read. Every decision therefore enters a three-entry shift register at S7, which
advances every cycle, bubbles included, so it holds exactly the decisions of
the packets that were in S7 in the last three cycles. A flowlet table command
enters the same shift register.

At S6 the reader compares its registered index with those three entries and
with the packet now in S7, and registers a one-hot select of the youngest
match. At S7 only that select of one 16-bit entry, the 13-bit age compare and
the keep-or-move choice remain in the loop. The next packet of the same flow
therefore sees a decision one cycle later. A match on another entry of the
same row has no effect, because the compare is on the full 11-bit index.

Background sweep
~~~~~~~~~~~~~~~~

A timestamp is 13 bits, so an entry's age wraps at 8,192 ticks. Without help,
an entry idle for more than 8,192 ticks could look fresh again. Each partition
therefore runs a background sweep that reads its regfile rows in turn and
clears ``valid`` in every entry whose age is 4,096 ticks or more. The sweep uses
regfile ports that the pipeline leaves idle, which every static hit and every
idle input cycle provides. It skips an entry that a packet in flight is about to
write, and if it makes no progress for 64 cycles it takes one cycle of
``hit_ready``.

The sweep visits every row within 32,768 cycles. ``PRESCALER`` is stored as at
least 15, so a tick is at least 16 cycles, and a visit comes at most
32,768 / 16 = 2,048 ticks after the previous one. An entry that reaches age
4,096 is therefore cleared by age 4,096 + 2,048 = 6,144, which leaves 2,048
ticks before the wrap at 8,192. Because a timeout is at most 4,096 ticks, every
flow idle for at least its timeout moves to the best candidate, however long
it was idle. The two-cycle delay of ``time_now`` shifts every timestamp equally
and changes no age.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Table
     - Contents
     - Macros per partition
     - Before the rebank
   * - Group descriptors
     - 1,024 x 32 bit
     - 2 x ``fakeram_256x64``
     - 2 x ``fakeram_256x64``
   * - Members
     - 2,048 x 32 bit, 512 rows of four
     - 4 x ``fakeram_256x64``, two pairs
     - 2 x ``fakeram_256x128``
   * - Flowlets
     - 2,048 x 16 bit
     - 4 x ``fakeregfile_128x64``, two-port with write mask
     - 4 x ``fakeregfile_128x64``
   * - Total per partition
     -
     - 10
     - 8
   * - Total with the top's two ``fakeram_256x64``
     -
     - 42
     - 34

One member pair holds rows 0 to 255 and the other rows 256 to 511. Within a
pair the west macro holds members 0 and 1 of a row and the east macro members 2
and 3, so a row is read from both macros of one pair at the same address in one
cycle, as before. For a member command word ``w``, bit 9 picks the pair, bits
8:1 the address and bit 0 the macro. Capacity and read latency are unchanged.
The flow builds its library set from the installed kit without the 256x128
shape, so no netlist can name it.

Every macro sits behind a wrapper (``sram_256x64``, ``regfile_128x64``), and its
clock is gated by its access enable. A hit reads one descriptor macro, one
member pair and, for a dynamic group, one regfile. The 256x64 macros have no
write mask, so a table command writes a whole 64-bit row. A single-port SRAM
cannot be written while it is read, so a command takes a write slot (see
Eppingen-ECMP interface, Table commands). The kit has no usable model of the
regfile, so the project writes one that returns the old row for a read of a row
written on the same edge.

Clocks, resets and modes
------------------------

``core_clk`` is the only clock input. The ``clock_divider`` wrapper makes
``cfg_clk`` by passing every other ``core_clk`` pulse through a kit clock-gate
cell, enabled by the registered ``cfg_phase`` input. In the SDC it is a
generated clock with ``-edges {1 2 5}``. Both clocks hang on one tree, so paths
between them are timed as synchronous and need no exception. The partitions
see only ``core_clk``. The edge rule for ``cfg_phase`` is given in
Eppingen-ECMP interface, Clocks and resets.

Both resets are synchronous and active low, and either can be asserted alone.

* With ``core_rst_n`` alone, the core domain restarts while the AXI4-Lite
  channel and the command registers keep their state. The settings return to
  their reset values, time restarts at 0, every band returns to 0 and the
  flowlet table is cleared. The descriptor and member tables keep their
  contents. A table command that was in progress is written again in all four
  replicas before any ``hit_ready`` rises.
* With ``cfg_rst_n`` alone, only the AXI4-Lite channel and the command registers
  are reset. Lookups, samples, the settings and the time go on unchanged, and a
  table command that the distributor holds completes.

One reset after the other keeps a table command in either order. Only both
resets together drop it.

Neither reset touches the divider, so ``cfg_clk`` runs through both.

Two modes are timed. In ``func`` the clocks run at full rate, and in ``shift``
``core_clk`` runs at 100 MHz with ``scan_en`` high and every clock gate open
through its test enable, so ``cfg_clk`` equals ``core_clk``. The mode table is
in Eppingen-ECMP interface, Modes.

Scan
~~~~

Scan is full and mux-based, with the kit's ``SDFH`` scan flops. They have a
``QN`` output only, so the data inverts at every flop of a chain, and a shift
simulation must expect the pattern inverted once for each flop. Each partition
has 4 chains and the top 4 of its own, 20 in all. Chains are stitched by
location after global placement and balanced within a level. Once the clock
tree is built, they are stitched again in the order of the tree: a depth-first
walk from the clock port takes the nearest branch next, so that most hops run
between flops on one leaf buffer and the rest between nearby leaves. A hop
whose flops share a leaf shares its whole clock path, so it needs no hold
buffer at any corner. A top chain that passes from ``core_clk`` flops to
``cfg_clk`` flops has a lockup latch at that point, because the gated
``cfg_clk`` arrives later than ``core_clk`` in shift mode.

``scan_en`` reaches every scan flop and clock gate of its level. Its setup is
not timed in either mode, because shift runs at 100 MHz, so its hold is met
with delay buffers at the root of its net rather than at its pins. They hold
every ``SE`` pin to the ECO's hold margin at the clock tree stage.

Top units
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``axi_registers``
     - AXI4-Lite slave on ``cfg_clk``, with status and the table command
       registers. Settings writes pass into ``core_clk`` flops.
   * - ``table_distributor``
     - Takes a command from ``cfg_clk`` to ``core_clk`` and keeps its own copy,
       broadcasts it to the four partitions, and clears ``BUSY`` when all four
       have acknowledged. It repeats a command that a core reset interrupted.
   * - ``timestamp_counter``
     - 13-bit global time with the prescaler, broadcast to the partitions.
   * - ``quality_engine``
     - Folds load samples into one 256x64 state SRAM and queue-depth samples
       into the other, by read, update and write on alternate cycles. It keeps
       each source's band per port in flops, queues a port on any change of
       either band, and broadcasts one (port, band) a cycle on ``quality_*``.
   * - ``clock_divider``
     - Makes ``cfg_clk`` from ``core_clk`` and ``cfg_phase``.

Floorplan
---------

Sizes in the tables are in micrometres. Utilization counts the macros, as OpenROAD
and the sign-off command do. The outline is fixed from the first synthesis.

Partition
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Arithmetic
     - Result
   * - ``fakeram_256x64``
     - 16.72 x 42.0
     - 702.2 um2
   * - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - 280.9 um2
   * - Ten macros
     - 6 x 702.2 + 4 x 280.9
     - 5,337 um2
   * - Macros plus about 2,500 um2 of standard cells
     - 5,337 + 2,500
     - 7,837 um2
   * - Core area at 54%
     - 7,837 / 0.54
     - 14,513 um2
   * - Width at 1:1.1
     - sqrt(14,513 / 1.1)
     - 115
   * - Height
     - 1.1 x 115 = 126.5, rounded down
     - 126
   * - Utilization of 115 x 126
     - 7,837 / 14,490
     - 54.1%

The outline is set from the synthesized netlist. The netlist at the
floorplan holds 1,774 um2 of standard cells, well below the 2,500 um2 estimated
above, so 54% gives (1,774 + 5,337) / 0.54 = 13,169 um2 of core. At 1:1.1 the
height is sqrt(13,169 x 1.1) = 120.4 um, which the flow rounds to the 2.16 um
macro pitch (120.96 um), and the width follows from the area (109.08 um on the
site grid). With the 1.08 um ring the die is 111.24 x 123.12 um, 13,696 um2,
at 1:1.11.

Note that the macro area is the same before and after the rebank
(2 x 1,404.5 um2 for the two 256x128), so the rebank changes the macro count
and the pin arrangement, not the outline.

Data folds through the block so that the result leaves near where the hit came
in. The descriptor SRAMs stand in the west column from the south edge up,
mirrored so that their pins face east. The member pairs stand one above the
other east of the middle, from the south edge up, the two macros of a pair
facing a 12 um channel that holds their address drivers and read registers.
The flowlet regfiles stand in a column pair along the east edge from the north
edge down, two regfiles high, mirrored around an 8 um channel so that every
regfile faces it. A north strip over the descriptor column, the middle and the
member pairs holds the broadcast registers and the quality vector, the flowlet
decision sits beside the regfiles, and the south-east corner under them holds
the result FIFO (the placer's choice, seen in the placed layout). The hit and result pins take the south edge between the
descriptor column and the member pairs, where the hit register and the
descriptor address logic sit. Every macro has a 2 um halo and faces logic with
its pin edge. Macro origins are snapped to a 2.16 um pitch, so the figures
below move by up to that much.

An earlier outline stacked the regfiles as a row over the member pairs, which
set the height to 2 x 42.0 + 33.6 um plus gaps and halos (129.6 um, 1:1.28).
The column pair takes that row off the macro column, so the height follows the
area again.

.. list-table::
   :header-rows: 1

   * - Margin
     - Arithmetic
     - Result
   * - West column (descriptors)
     - 16.72 wide by 2 x 42.0 high
     - 16.7 x 84.0
   * - Member block
     - 16.72 + 12 + 16.72 wide by 2 x 42.0 + 2.16 high
     - 45.4 x 86.2
   * - East regfile column pair
     - 8.36 + 8 + 8.36 wide by 2 x 33.6 + 2.16 high
     - 24.7 x 69.4
   * - Middle column between the west column and the member block
     - 109.08 - 16.72 - 45.44 - 24.72 - 4 x 2 (the halos between the
       columns; the descriptor and east regfile columns stand on the core edges)
     - 14.2
   * - North strip over the member pairs
     - 122.04 (core top) - 89.52 (top of the upper pair) - 2 (halo)
     - 30.5
   * - South-east corner under the regfiles
     - 24.7 wide by 120.96 - 69.4 - 2 x 2 high
     - 24.7 x 47.6
   * - Worst horizontal line through macros
     - 16.72 + 2 x 16.72 + 2 x 8.36
     - 66.9 of 109.1, leaving 42.2
   * - Worst vertical line through macros (member pair)
     - 2 x 42.0 + 2.16
     - 86.2 of 121.0, leaving 34.8

The room beyond the macros also holds the hold buffers that the SRAM inputs need
at the fast corner.

Pins are on two edges. The south edge has 141 (101 ``hit_`` and 40
``result_``), and the north edge 219 (``table_`` 79, ``quality_`` 12,
``time_`` 117, scan 9, clock and reset 2). At one pin every two M5 tracks
(0.096 um), the south pins take 141 x 0.096 = 13.5 um of their 14.2 um window,
and the north pins 219 x 0.096 = 21 um of the 109 um edge. Signals route on
M1 to M6, and the supply pins are M6 straps.

Top
~~~

The four partitions stand in a row along the south edge. Their pitch is kept
on a 1.728 um grid, so that their pins meet the top's tracks, and the channels
come out at 9.72 um (the limit is 12 um). The row sits at y = 8.64 um, the
first multiple of the 8.64 um grid on which the partitions' rows, tracks and
macro pitch meet, which leaves a south strip of 7.56 um for the port buffers.
The top's ``hit_*`` and ``result_*`` ports sit right below the partition pins
that they feed.

The die is sized from the die area goal of 79,000 um2 at 3.55:1, within 2% of
the plan. The height is sqrt(79,000 / 3.55), rounded down to the row grid, the
north strip takes what the row leaves of it, and the row's origin, on the
1.728 um block grid, leaves the west column. The ratio trades the north strip
against the west column. At 3.4:1 the column was 40 um wide, and global route
could remove its overflow only by detours that made the quality engine's
decode nets 1.8 ns long. At 3.5:1 the strip would be 17.4 um, and at 3.6:1 the
routed estimate was 17 ps worse than at 3.55:1.

.. list-table::
   :header-rows: 1

   * - Item
     - Arithmetic
     - Result
   * - Height
     - sqrt(79,000 / 3.55), on the 0.27 um rows
     - 149.04
   * - North strip
     - 149.04 - 1.08 - 8.64 - 123.12
     - 16.20
   * - Broadcast tracks
     - 211 nets on M4 and M6, at the tracks that the router and the M6 straps
       leave (29 a micrometre)
     - 7.3 of the 16.2
   * - Partition row
     - 4 x 111.24 + 3 x 9.72
     - 474.1
   * - Row origin
     - 3.55 x 149.04 - 1.08 - 474.1, rounded down to the 1.728 um block grid
     - 53.57
   * - Width
     - row origin plus row, plus at least the 1.08 um margin, on the site grid
     - 529.20
   * - West column
     - 53.57 - 1.08
     - 52.5
   * - Die area
     - 529.20 x 149.04
     - 78,872 um2

The shared logic is placed by its data flow, with a fence for each group.
Synthesis flattens the top, so the groups are found by the names of their
registers and take the logic that feeds only their own registers.

.. list-table::
   :header-rows: 1

   * - Group
     - Contents
     - Place
   * - Quality engine
     - The sample registers, the state SRAMs' address and update logic, the
       band flops, the band select and the ``quality_*`` broadcast registers
     - The west column beside its two SRAMs, which stand at its south end,
       mirrored with pins east. The column's north end, next to the sample bus
       pins over it and the register block, takes the engine's flops.
   * - Register block
     - ``axi_registers``, ``table_distributor``, ``timestamp_counter`` and the
       settings
     - The north strip over the west end of partition 0, below the AXI4-Lite
       pins
   * - Broadcast
     - The ``table_*``, ``time_*`` and timeout registers that drive the four
       partitions' north pins
     - The north strip from there to the east end of partition 3's pin window

Flops are not fenced, because scan insertion at global placement replaces
every flop and takes it out of its group. They follow their logic by wire
length, into lanes that the fences leave between their 5.4 um tiles, and the
quality engine's flops also into the column above its SRAMs. With the SRAMs at
the column's north end, the engine's logic met the register block in one
corner, and global route overflowed there and where the engine spilled into
the south strip; a soft placement blockage over the south strip made the
global placer diverge (GPL-0307). The clock pin
enters the north edge midway between the quality engine and the last
partition.

The top has 201 north pins (AXI4-Lite 106, samples 50, scan 40, clocks,
resets, ``cfg_phase`` and ``scan_en`` 5) and 564 south pins (4 x 141). Signals
route on M1 to M7, and M8 and M9 carry power. The top grid lands on each
partition's M6 supply pins.

Budgets
-------

Port timing
~~~~~~~~~~~

The chip's budgets at the top pins are in Eppingen-ECMP integration notes,
Port budgets. The top spends 50 ps on each crossing from a top pin to a
partition pin, so the partition SDC is tighter by that much.

.. list-table::
   :header-rows: 1

   * - Path
     - Top SDC
     - Crossing
     - Partition SDC
   * - ``hit_*`` inputs
     - 650 ps input delay
     - 50 ps
     - 700 ps input delay
   * - ``hit_ready``
     - 650 ps output delay
     - 50 ps
     - 700 ps output delay
   * - ``result_*`` outputs
     - 450 ps output delay
     - 50 ps
     - 500 ps output delay
   * - ``result_ready``
     - 500 ps input delay
     - 50 ps
     - 550 ps input delay

``result_ready`` reaches only the result head register, the ring pointers and
the entry count, each with a mux enable. Synthesis gates no register whose
enable follows an input port, because the port's budget leaves too little
time before the earlier clock at a gate's enable.

The north broadcast is registered at both ends. Of its cycle, 600 ps belong to
the top and 400 ps to the partition, so the partition SDC has 600 ps of input
delay on the north inputs and 600 ps of output delay on ``table_done``. The
50 ps crossing is a few micrometres of the south strip and one buffer. With
700 ps of input delay and 30 ps of uncertainty, the partition has 270 ps from a
``hit_*`` pin to the H register.

The top times each partition by the partition's Liberty views, whose input
checks hold at one input slew only. The views are written with ideal data
edges, which keeps their input hold checks pessimistic, and with the clock pin
at 22 ps, the slew that the top's clock buffer gives it at SS. Each data input
carries a max_transition of 100 ps, so the top buffers its broadcast nets along
the north strip until every partition pin sees an edge within 100 ps.

Two errors of the views remain, and flat timing of the top with the four
partitions, which sees the real edges, is the check on both. At SS, an edge at
the 100 ps bound costs up to about 25 ps more inside the partition than the
view shows (the kit's BUFx2 at 3 fF takes 30 ps after a 5 ps edge and 56 ps
after a 100 ps edge), so the top's own setup on its partition inputs is
optimistic by up to that much. At FF, the clock pin's edge is faster than
22 ps, so the views' clock latency and clock-to-output are a little too long,
and the top's hold on paths from the partitions' outputs is slightly
optimistic.

Every port register must sit within 50 ps of the mean that the budgets count
from, at every corner. The tree aims at half of that. A port register more than
25 ps early or late is moved to a nearby leaf of its clock whose arrival suits
it, and one that stays early is delayed by buffers at its clock pin. A late
register with no earlier leaf nearby stays where it is. The partitions are
levelled to the mean again on the routed estimate, after these moves. The
``cfg_phase`` register, beside the root on an early leaf of its own, is
delayed so.

Core paths
~~~~~~~~~~

A ``core_clk`` path has 1,000 - 30 = 970 ps before OCV.

* The member address (S4) holds the 11-bit add, the pair decode and about
  60 um of wire to four macros, against the SRAM's address setup of 50 ps
  derated by 10% to 55 ps. That leaves 915 ps for clock-to-output, logic and
  wire. The multiply stays in S3, because the multiply, both adds and the wire
  in one stage come to about 1,010 ps.
* The flowlet loop (S7) holds the one-hot 16-bit select, the 13-bit age compare
  and the keep-or-move choice, about 650 ps at SS with OCV and uncertainty.
* The member read (S5) holds the SRAM read of 218 ps and the wire to the row
  register.

Clock
~~~~~

Setup uncertainty is 30 ps and hold uncertainty 8 ps, with 5% OCV. Partition
insertion delay is about 200 ps, and the top's tree balances its own flops to
it, so the north broadcast and the hit crossing see little skew. The SRAM
inputs have a hold time of 50 ps, which needs hold buffers at the fast corner.

Flat timing reads the partition's hit inputs about 10 ps worse than the
partition's own timing does, because the top's longer tree costs more
variation than the 50 ps crossing budget leaves unused. The partition's ECO
therefore repairs setup to 20 ps, and its hold repair keeps that margin.

Hold is repaired to the constraints' uncertainty alone at the clock tree and
global route stages, with no margin of their own. The ECO on the extracted
layout adds a margin that was measured against the final extraction: 10 ps in
the partition and at the top's own registers and SRAMs, and 25 ps on the
paths into the partitions, which flat timing reads up to 9 ps worse than the
top's own sign-off. An input port's hold is counted from the
mean register arrival with the early derate, against a capture clock with the
late derate. With about 235 ps of insertion at SS the derates alone take
23 ps, so every register that captures an input directly needs more than 10 ps
of delay beyond its input buffer even on a tree without skew. These input
registers take most of the partition's hold delay.

Hold is repaired with the kit's delay cells ``HB1xp67`` to ``HB4xp67`` (RVT),
which give about 2.7 times the delay of ``BUFx2`` at FF for 1.4 times its
area, and with ``BUFx2`` only where a delay cell would break setup. The flow
frees the delay cells for hold repair alone; every other repair keeps to the
platform's cells without ``xp``.

Each clock gate is placed at the median of its registers before the tree is
built, and each leaf buffer at the median of its registers after it, so that
no leaf wire runs far. In the partition, the clock gate of each SRAM hangs two
levels above the leaves, because the gate takes about twice a leaf buffer's
delay to drive the 25 fF macro clock pin. Every tree driver whose loads see
more than 30 ps of slew at SS is then sized up, which shortens the insertion
and speeds the branch that carries the regfile column. The tree is routed with
the default rule. At the top,
each partition's clock pin is driven by a buffer of its own just north of the
pin, and on the routed estimate each partition's clock is delayed until its
registers come level with the mean of the top's registers, which the port
budgets count from. On the routed and extracted top, every leaf of ``core_clk``
whose registers sit more than 40 ps before the latest of the top's own
registers is delayed by a copy of its own buffer placed behind it, and an SRAM
clock gate whose SRAM is clocked more than 20 ps after the own registers' mean
is moved to an earlier clock net within 60 um. This runs twice, because the
gate's new net delays the leaves below it, and the second pass measures the
first one's routed result. It holds the top's own registers and SRAMs within
the 50 ps that the skew target allows. The top's stages time SS alone, because with both corners
in one session the timer gives ``cfg_clk`` the slow corner's latency up to its
gate at the fast corner too. Hold at FF is therefore repaired in a session of
its own right after the clock tree, and again on the routed layout.

IR drop
~~~~~~~

The 3% limit per rail is shared between the levels, because their drops add.
The partition gets 0.5% (3.5 mV of 0.7 V), fed at its M6 pins, and the top gets
2.5% (17.5 mV). The top is fed from the chip's bumps, each rail on its own
array with a 40 um pitch, 13 columns by 3 rows for VDD and 12 by 3 for VSS on
the 529.20 x 149.04 um die. The VSS array is offset from the VDD array by 20 um
in both directions, so that the pads of the two rails stay 4 um apart. Each
bump has a 16 um pad on the kit's pad layer above M9, and the pad reaches every
M9 strap of its own rail under it through vias, never the other rail's. Each ``fakeram_256x64`` counts 3 mW and each
``fakeregfile_128x64`` 2.5 mW at full rate, on top of what their Liberty
states.

The top grid has M1 and M2 rails, M5 and M6 straps every 5.4 um over the
top's own rows, M7 straps every 10.8 um, which also join each partition's M6
pins, and M8 and M9 straps of 1.6 um. M8 and M9 carry a strap of each rail
every 10.8 um and 10 um, because the kit's rules allow no strap wider than
2 um, and the partitions draw their current through a few M7 straps each.

The partition grid has M1 and M2 rails, M5 straps every 2.7 um and M6 straps
every 5.4 um, which are its supply pins. The M5 pitch is set by the drop along
the M2 rails between straps: at 5.4 um the partition's drop was 0.6 %.

.. list-table::
   :header-rows: 1

   * - Level
     - Arithmetic
     - Macro power
   * - Partition
     - 6 x 3 + 4 x 2.5
     - 28 mW
   * - Top, own macros
     - 2 x 3
     - 6 mW
   * - Top with four partitions
     - 4 x 28 + 6
     - 118 mW

The kit's SRAM Liberty also states about 2.7 mW of clock power per clock pin at
full rate (1.345 pJ for each edge), which the sign-off command adds. Every macro
clock is therefore gated by its access enable.

Threshold voltage
~~~~~~~~~~~~~~~~~

At most 32% of the cells at each level are SLVT. LVT and RVT are free.

Figures from the SRAM models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The kit's ``fakeram_256x64`` and ``fakeregfile_128x64`` have a single typical
Liberty view (0.7 V, 25 C), which the flow uses at every corner. Their read
delay, setup and hold, and their power, are therefore the same at SS and FF.
Every figure above that includes an SRAM (the member address and read budgets,
the hold buffers and the macro power for IR drop) is an estimate, and so are
the timing and IR results that the flow reports on those paths.

Throughput
----------

At 1.6 Tb/s and 1 GHz a pipeline delivers 1,600 bits, or 200 bytes, a cycle. A
packet of ``L`` bytes occupies ``L + 20`` bytes on the line, counting preamble
and inter-packet gap, so it arrives in ``(L + 20) / 200`` cycles. At the
smallest line-rate size of 200 bytes that is 1.1 cycles, so hits arrive in at
most 200 / 220 = 91% of cycles. The other 9% are free cycles.

A table command takes the next cycle without a hit and forces one when none of
the 63 cycles after the command is free. The sweep takes idle regfile ports and
forces a cycle only after 64 cycles without progress. At line rate a free cycle comes every
eleven cycles on average, so neither forces a cycle. With every pipe saturated
by dynamic hits alone, the sweep costs one cycle in 65, which is
64 / 65 = 0.985 results a cycle. A table command costs at most one cycle in
any load.

Verification plan
-----------------

The specification and the Python reference model (``model/``) come before the
RTL. The self-checking testbench drives the top, checks every result against
the model's rules, and tests each partition where it stands. Every run prints
``FIGURE latency_cycles``, the worst latency from hit register to result
register over the results that met no back-pressure and no write slot. The
workload run also prints ``FIGURE results_per_cycle``, the results accepted per
pipe and cycle over whole cycles from the first measured result to the last.

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
   * - ``+test=workload``
     - All four pipes busy, no table writes. Throughput and the activity for
       power.
   * - ``+test=flowlet``
     - The same flow at gaps of 1 to 8 cycles with ticks between, and two
       entries of one regfile row three cycles apart.
   * - ``+test=tables``
     - Row writes and their neighbours, 1,024 two-member groups, a 3-member
       group, and table writes under full offered load.
   * - ``+test=core_reset``
     - ``core_rst_n`` alone in mid-traffic and in mid-command, with a lookup in
       all four pipes and an access in the first cycle after the reset.
   * - ``+test=cfg_reset,reset_order``
     - ``cfg_rst_n`` alone in mid-traffic and in mid-command, with no flowlet
       moved and an AXI4-Lite access in the first cycle after the reset. Then
       a member command that partition 3 holds for its forced slot, met by
       ``cfg_rst_n`` and ``core_rst_n`` one after the other in both orders,
       with ``BUSY`` and the new row on all four pipes checked.
   * - ``+test=power_up``
     - Both resets together, then each alone, from all-ones SRAM contents.
   * - ``+test=ties``
     - New flowlets on equal bands spread over all four slots.
   * - ``+test=quality``
     - Averages, bands, the drop rule and samples for one port on both buses in
       the same cycle.
   * - ``+test=backpressure``
     - ``result_ready`` held low in patterns, with results in hit order.
   * - ``+test=axi``
     - Every register, every response and ``BUSY`` refusals.
   * - ``+test=long_idle``
     - Flows idle past the timestamp wrap move to the best candidate.

The project's own scripts cover a scan shift simulation through every chain, a
four-state reset simulation in which no control output is unknown, flat timing
of the top with the four partitions, and the floorplan and scan targets
(utilization, keep-outs, pin sides, macro orientation, chains, routing layers,
Vt mix and the absence of the withdrawn shape). The sign-off command judges the
rest.

Reference model
~~~~~~~~~~~~~~~

The model is bit-exact at the transaction level and not cycle-accurate. It has
the tables, the resolution rules, the flowlet entries with the sweep's
guarantee, the quality engine with its drop rule, the time base and the
registers with their AXI4-Lite responses. Its tests run with::

    python3 -m pytest tests/test_model.py

You can print the reference results for a case file with::

    cd model && python3 -m ecmp_model ../tests/cases/long_idle.case

A case file has one command a line, and ``#`` starts a comment.

.. list-table::
   :header-rows: 1

   * - Command
     - Effect
   * - ``write ADDRESS DATA [STROBE]``
     - AXI4-Lite write, prints the response
   * - ``read ADDRESS``
     - AXI4-Lite read, prints the response and data
   * - ``table SELECT ADDRESS DATA``
     - programs a table command with 64-bit data and lets it complete
   * - ``settle``
     - completes a command started with a write of ``GO``
   * - ``advance CYCLES`` and ``ticks TICKS``
     - advances time
   * - ``sample [load=PORT:VALUE] [depth=PORT:VALUE]``
     - one cycle of both sample buses
   * - ``band PORT``
     - prints the port's band
   * - ``hit pipe=P group=G hash_a=A hash_b=B length=L [acl_override=1 acl_group=G]``
     - resolves one hit and prints the result
   * - ``core_reset`` and ``cfg_reset``
     - a pulse of one reset

A table command takes effect when it completes (``table`` or ``settle``), so a
hit that the testbench issues between ``GO`` and ``BUSY`` returning to 0 must be
accepted with either row. A dynamic result is marked ``unspecified`` when its group breaks the row rules,
and ``unsettled`` when a candidate's band changed less than 32 cycles earlier,
so that a band update may or may not have reached the partition.
