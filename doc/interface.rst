Eppingen-ECMP interface
=======================

Eppingen-ECMP turns a route or ACL hit into a next-hop index and an egress
port, for the four ingress pipelines of the leaf switch. This document gives
everything that can be seen at the ports and registers of the two levels,
``ecmp_top`` and ``ecmp_partition``, and is the reference for the testbench and
the reference model. Times are in ``core_clk`` cycles unless a unit is given.

Clocks and resets
-----------------

``core_clk`` (1.0 GHz) is the only clock input. ``cfg_clk`` (500 MHz) is made
inside the top from ``core_clk`` and the ``cfg_phase`` input. The clock
controller drives ``cfg_phase`` high in every other ``core_clk`` cycle.
``cfg_clk`` rises on the ``core_clk`` edge that begins each cycle in which
``cfg_phase`` is high. In other words, if ``cfg_phase`` is launched high at
core edge *e*, it is registered at edge *e+1*, and the clock gate passes the
pulse of edge *e+2*, which begins the next high cycle of ``cfg_phase``. An
AXI4-Lite master on the chip side must be clocked on those same edges. Neither
reset stops, starts or speeds up ``cfg_clk``.

Both resets are synchronous and active low, and each can be asserted alone.
Hold each reset low for at least 2 cycles of its own clock, and keep
``cfg_phase`` toggling while ``cfg_rst_n`` is low.

.. list-table::
   :header-rows: 1

   * - Reset
     - Sampled by
     - What it resets
     - While low
   * - ``core_rst_n``
     - ``core_clk``, through two reset pipeline registers (one in the top,
       one in each partition)
     - partitions (pipeline, result FIFO, quality vector, flowlet table by a
       clear), table distributor (except a command it holds), timestamp
       counter, quality engine (its state SRAMs by a clear), the lookup
       settings, the drop counters
     - ``hit_ready`` and ``result_valid`` are low, samples are ignored and not
       counted, every AXI4-Lite ready is low
   * - ``cfg_rst_n``
     - ``cfg_clk``
     - the AXI4-Lite channel state and the table command registers
       (``TABLE_SELECT`` to ``TABLE_CONTROL``)
     - every AXI4-Lite ready is low; lookups, samples and a table command that
       the distributor already holds go on unchanged

From the second cycle of each reset on, ``hit_ready``, ``result_valid``, the
AXI4-Lite readies and valids and ``scan_out`` are always 0 or 1.
``result_next_hop``, ``result_port``, ``result_length``, ``axi_rdata``,
``axi_rresp`` and ``axi_bresp`` are defined only while their valid is high.

After ``core_rst_n`` is released:

* each partition writes zero into all 2,048 flowlet entries (128 cycles, all
  four regfiles in parallel), then writes any table command that the
  distributor holds, and only then raises ``hit_ready``. Each table command
  that reaches a partition before ``hit_ready`` rises delays the rise by at
  most 10 cycles;
* the quality engine writes zero into every word of both state SRAMs (256
  cycles), ignores samples until that is done, and takes samples from the
  257th edge after the edge that samples ``core_rst_n`` high; all bands start
  at 0;
* the settings hold their reset values (see Registers).

A table command that either reset interrupts is not lost. The distributor
keeps its own copy in ``core_clk`` flops until all four partitions have written
it, and only both resets together clear that copy. After ``core_rst_n`` it
issues the command again to all four partitions, before any ``hit_ready``
rises. Table writes are idempotent, so a partition that already had the command
is left as it was. After ``cfg_rst_n`` it completes the command in all four
partitions. ``TABLE_CONTROL.BUSY`` reads 1 until that copy is complete, and a
new command cannot start before then. One reset after the other, in either
order, keeps the command as each reset alone does.

A settings write that the AXI4-Lite slave accepted before ``core_rst_n`` went
low is held, applied once the core domain leaves reset (after the reset values
are loaded), and answered only then. The readies fall on the first ``cfg_clk``
edge that samples ``core_rst_n`` low, and a transfer on that edge is still
taken. An access that waits through a core reset is taken on the second
``cfg_clk`` edge after the edge that samples ``core_rst_n`` high. A settings
write is answered only on a ``cfg_clk`` edge where ``core_rst_n`` and the top's
registered core reset are both high, so a reset that is already asserted never
undoes an answered write.

The command registers read 0 after ``cfg_rst_n`` even while ``BUSY`` reads 1.
A settings write that is outstanding when ``cfg_rst_n`` falls gets no response
and may or may not be applied.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``core_clk``
     - ``cfg_clk``
     - ``scan_en``
   * - ``func``
     - 1.0 ns
     - 2.0 ns, divided
     - 0
   * - ``shift``
     - 10 ns
     - equal to ``core_clk`` (every clock gate open through its test enable)
     - 1

Scan is full and mux-based. Each partition has four chains and the top four of
its own, so the top has ``scan_in[19:0]`` and ``scan_out[19:0]``. Partition
*p* uses bits ``4p+3:4p`` and the top's own chains bits ``19:16``. The chains are
stitched in the layout, and their order of flops is free. In the RTL,
``scan_out`` is tied to zero.

Top ports
---------

The four pipes are packed into vectors, pipe 0 in the low bits. For a signal of
width *w*, pipe *p* uses bits ``w*p+w-1:w*p``.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Edge
     - Function
   * - ``core_clk``
     - in
     - 1
     - north
     - core clock, 1.0 GHz
   * - ``core_rst_n``
     - in
     - 1
     - north
     - core domain reset, synchronous, active low
   * - ``cfg_rst_n``
     - in
     - 1
     - north
     - register domain reset, synchronous to ``cfg_clk``, active low
   * - ``cfg_phase``
     - in
     - 1
     - north
     - high in every other ``core_clk`` cycle
   * - ``scan_en``
     - in
     - 1
     - north
     - scan shift enable
   * - ``scan_in``
     - in
     - 20
     - north
     - scan chain inputs
   * - ``scan_out``
     - out
     - 20
     - north
     - scan chain outputs
   * - ``hit_valid``
     - in
     - 4
     - south
     - hit valid, one bit a pipe
   * - ``hit_ready``
     - out
     - 4
     - south
     - hit ready, from a flop
   * - ``hit_group``
     - in
     - 40
     - south
     - route group pointer, 10 bits a pipe
   * - ``hit_acl_override``
     - in
     - 4
     - south
     - use the ACL group pointer
   * - ``hit_acl_group``
     - in
     - 40
     - south
     - ACL group pointer, 10 bits a pipe
   * - ``hit_hash_a``
     - in
     - 128
     - south
     - flow hash A, 32 bits a pipe (bits 15:0 pick the member)
   * - ``hit_hash_b``
     - in
     - 128
     - south
     - flow hash B, 32 bits a pipe (bits 10:0 index the flowlet table,
       bits 12:11 rotate the candidates)
   * - ``hit_length``
     - in
     - 56
     - south
     - packet length in bytes, 14 bits a pipe, passed to the result
   * - ``result_valid``
     - out
     - 4
     - south
     - result valid
   * - ``result_ready``
     - in
     - 4
     - south
     - result ready
   * - ``result_next_hop``
     - out
     - 64
     - south
     - next-hop index, 16 bits a pipe
   * - ``result_port``
     - out
     - 32
     - south
     - egress port, 8 bits a pipe
   * - ``result_length``
     - out
     - 56
     - south
     - packet length, 14 bits a pipe
   * - ``axi_awvalid``, ``axi_awready``, ``axi_awaddr[11:0]``
     - in, out, in
     - 1, 1, 12
     - north
     - AXI4-Lite write address, on ``cfg_clk``
   * - ``axi_wvalid``, ``axi_wready``, ``axi_wdata[31:0]``, ``axi_wstrb[3:0]``
     - in, out, in, in
     - 1, 1, 32, 4
     - north
     - AXI4-Lite write data
   * - ``axi_bvalid``, ``axi_bready``, ``axi_bresp[1:0]``
     - out, in, out
     - 1, 1, 2
     - north
     - AXI4-Lite write response
   * - ``axi_arvalid``, ``axi_arready``, ``axi_araddr[11:0]``
     - in, out, in
     - 1, 1, 12
     - north
     - AXI4-Lite read address
   * - ``axi_rvalid``, ``axi_rready``, ``axi_rdata[31:0]``, ``axi_rresp[1:0]``
     - out, in, out, out
     - 1, 1, 32, 2
     - north
     - AXI4-Lite read data
   * - ``load_sample_valid``, ``load_sample_port[7:0]``,
       ``load_sample_value[15:0]``
     - in
     - 1, 8, 16
     - north
     - load sample for one egress port
   * - ``depth_sample_valid``, ``depth_sample_port[7:0]``,
       ``depth_sample_value[15:0]``
     - in
     - 1, 8, 16
     - north
     - queue-depth sample for one egress port

Partition ports
---------------

``ecmp_partition`` has one pipe of the ``hit_`` and ``result_`` ports above,
with the same names and single-pipe widths, on its south edge, and these on its
north edge. Every north input but ``core_rst_n`` is registered in the
partition, and every north output of the top that feeds it comes from a flop.
``core_rst_n`` also clears the ``hit_ready`` register and the result FIFO
directly, so that both fall on the edge that loads the partition's reset
register.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Function
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1, 1
     - clock and the top's registered core reset
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - scan
   * - ``table_valid``
     - in
     - 1
     - one-cycle pulse that starts a table command
   * - ``table_select``
     - in
     - 2
     - 0 descriptors, 1 members, 2 flowlets
   * - ``table_address``
     - in
     - 11
     - descriptor row (bits 8:0), member word (bits 9:0) or flowlet
       entry (bits 10:0)
   * - ``table_data``
     - in
     - 64
     - row contents (bits 15:0 for a flowlet entry)
   * - ``table_done``
     - out
     - 1
     - one-cycle pulse, the command is written
   * - ``quality_valid``, ``quality_port``, ``quality_band``
     - in
     - 1, 8, 3
     - one band update for one egress port. An update sampled on edge *q* is
       used by every hit taken from edge *q-4* on, and by no earlier hit.
   * - ``time_now``
     - in
     - 13
     - global time in ticks
   * - ``time_timeout``
     - in
     - 104
     - the eight flowlet timeouts, 13 bits each, timeout *k* in bits
       ``13k+12:13k``

Hit and result transfers
------------------------

A transfer takes place on a rising edge of ``core_clk`` where valid and ready
are both high. ``hit_ready`` and ``result_valid`` go low on the edge at which
the core reset reaches the partition's own reset register, and stay low until
the flowlet clear and any held table command are done. Without a held table
command, ``hit_ready`` rises on all four pipes on the edge 130 cycles after
the edge that samples ``core_rst_n`` high. ``hit_ready`` can fall
one cycle earlier than the FIFO's free entries strictly require, because the
partition counts a hit in every cycle in which ``hit_ready`` is high. ``hit_ready`` comes straight from a flop, so the lookup stage
may use it in the same cycle. ``hit_ready`` is low during reset, during the
flowlet clear, while the result FIFO's free entries do not cover the packets in
flight, and for single cycles taken as write slots (see Table commands) or by
the flowlet sweep (see Flowlet decision). Results leave in the order of their
hits. ``result_valid`` stays high and the result stays unchanged until it is
taken.

The resolution latency is counted from the edge that takes the hit into the
partition's hit register to the edge that loads the result register. It is 8
cycles, and never more than 10, when the result FIFO is empty and no write slot
falls between. The partition resolves one hit per cycle when ``result_ready``
stays high, except for the single cycles taken as write slots and by the
flowlet sweep. With hashes spread over the flowlet table, the sweep finds idle
ports without taking a cycle, so it costs no throughput. Spread means that no
single regfile (``hash_b[10:9]``) receives the dynamic hits of 64 consecutive
cycles.

Resolution
----------

The group pointer is ``hit_acl_group`` when ``hit_acl_override`` is 1, else
``hit_group``. The descriptor of that group gives:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 10:0
     - ``base``, the first member
   * - 21:11
     - ``count_minus_one``, the member count less one
   * - 22
     - ``dynamic``
   * - 25:23
     - ``timeout_index``, which of the eight timeouts applies
   * - 31:26
     - unused, read as don't care

With ``count = count_minus_one + 1`` and ``slot = (hash_a[15:0] * count) >> 16``
(so ``0 <= slot < count``), a static group resolves to member
``(base + slot) mod 2048``.

A dynamic group must have ``base`` a multiple of 4 and ``count`` a multiple of
4; other settings give an unspecified member of the table, never an X. Its row
is the four members from ``(base + 4 * (slot >> 2)) mod 2048``. The candidates
are the members of that row at offsets ``r``, ``r+1``, ...
``r+CANDIDATES-1`` (mod 4), where ``r = hash_b[12:11]``, in that rotated order.
``CANDIDATES`` is 4.

Each member is 32 bits: ``next_hop`` in bits 15:0, ``port`` in bits 23:16,
bits 31:24 unused. The result carries the chosen member's ``next_hop`` and
``port``, and the hit's ``length``.

Flowlet decision
~~~~~~~~~~~~~~~~

A dynamic group reads flowlet entry ``hash_b[10:0]``. An entry has 16 bits:
``offset`` in bits 1:0, ``timestamp`` in bits 14:2 and ``valid`` in bit 15.
With ``now`` the time at the decision and
``age = (now - timestamp) mod 8192``, the entry is fresh when ``valid`` is 1
and ``age < timeout[timeout_index]``. A fresh entry keeps its ``offset``, and
the partition writes it back with ``timestamp = now``. Any other entry moves
to the best candidate: the candidate with the lowest band, ties going to the
earliest in the rotated order. The partition writes ``valid = 1``,
``timestamp = now`` and the new ``offset``. The result is member
``(base + 4 * (slot >> 2) + offset) mod 2048``.

Each decision is seen by the next packet that reads the same entry, even one
cycle behind. The entries are shared by all groups, so two flows whose
``hash_b[10:0]`` match share one entry.

A background sweep in each partition invalidates every entry whose age is 4,096
ticks or more before its age can reach 8,192 ticks, using regfile ports that the
pipeline leaves idle. An entry that a packet in flight is about to write is
skipped in that pass. The sweep visits every row within 32,768 cycles. If it
has made no progress for 64 cycles, the partition holds ``hit_ready`` low for
one cycle to make room. The sweep relies on the 4,096-tick limit of the timeouts.
Because a timeout is at most 4,096 ticks and a tick is
at least 16 cycles, every flow idle for at least its timeout moves to the best
candidate, however long the idle time.

Time
~~~~

The global time ``time_now`` is a 13-bit tick counter. It is 0 after
``core_rst_n`` and advances by one every ``PRESCALER + 1`` cycles. The partition
uses it two cycles late (one register at each end of the broadcast), which
shifts every timestamp equally and does not change any age.

Quality bands
~~~~~~~~~~~~~

Each partition holds a 3-bit band for each of the 256 egress ports, all 0 after
``core_rst_n``. The quality engine in the top keeps, for each port and each
source (load, queue depth), an average in 16.8 fixed point, updated with every
accepted sample:

``average = average + ((value << 8) - average) / 8``, with the division
rounding toward minus infinity (an arithmetic shift right by 3), and the
result kept in 24 bits.

A new threshold value is used by every sample of that source accepted from the
cycle before the write is taken, and by no earlier one.
Bands already held are not recomputed when a threshold is written.

The source's band is the number of its seven thresholds (``LOAD_THRESHOLD1`` to
``7`` or ``DEPTH_THRESHOLD1`` to ``7``) that are less than or equal to
``average >> 8``. The port's band is the larger of its two source bands.
Whenever a sample changes either source band of a port, the engine queues the
port number once, and when it leaves the queue the engine broadcasts the port's
band as it is then. So the partitions always end with the larger of the two
current source bands.

Samples that arrive before ``STATUS.QUALITY_READY`` is 1 are ignored, are
not counted as dropped, and do not count as accepted for the drop rule. After
that, a sample is accepted only if the same bus accepted none in the previous
cycle.
A sample one cycle after an accepted one is dropped and counted in
``LOAD_DROPPED`` or ``DEPTH_DROPPED``. Both buses may deliver a sample for the
same port in the same cycle. A band change is seen by every hit taken at least
32 cycles after the sample and by no hit taken before the sample.

Tables
------

.. list-table::
   :header-rows: 1

   * - Table
     - Entries
     - Command address
     - Command data
   * - Descriptors (``TABLE_SELECT`` 0)
     - 1,024 x 32 bit
     - row ``g >> 1`` (9 bits)
     - descriptor ``2r`` in bits 31:0, ``2r+1`` in bits 63:32
   * - Members (``TABLE_SELECT`` 1)
     - 2,048 x 32 bit
     - word ``m >> 1`` (10 bits)
     - member ``2w`` in bits 31:0, ``2w+1`` in bits 63:32
   * - Flowlets (``TABLE_SELECT`` 2)
     - 2,048 x 16 bit
     - entry (11 bits)
     - the entry in bits 15:0

Neither reset clears the descriptor or member tables. A hit whose group or
member row has not been written since power-up returns an undefined member, so
every group must be written before hits are sent to it. Descriptor and member
commands write whole 64-bit rows, so software must supply both halves. Address bits beyond a table's width are ignored. A
``TABLE_SELECT`` of 3 is refused when ``GO`` is written.

Table commands
~~~~~~~~~~~~~~

Writing 1 to ``TABLE_CONTROL.GO`` starts a command with the contents of the
command registers. The distributor sends one command at a time, and never a new
one before every partition has pulsed ``table_done``. A command sent again
after ``core_rst_n`` reaches each partition before its 128-cycle flowlet clear
ends, and a ``table_valid`` in the partition's last reset cycle is kept. The distributor sends it to all four partitions with a
one-cycle ``table_valid``. A partition writes the command in the next cycle in
which it takes no hit. If it takes a hit in each of the 63 cycles after
``table_valid``, it holds ``hit_ready`` low in the 65th, even when the 64th
takes none. It then pulses ``table_done``. When all four partitions are done,
``BUSY`` returns to 0.

Registers
---------

Registers are 32 bits wide, at word addresses. Fields that are not listed read
0 and ignore writes. A limit on a field applies after the other bits are
dropped, so 0x10000 written to ``PRESCALER`` is stored as 15, and 0x200C
written to a timeout is stored as 12. Writing ``PRESCALER`` does not restart
the running count: if the new value is below the count, the current tick ends
in the next cycle. Settings are held in ``core_clk`` flops and reset only by
``core_rst_n``. The command registers are held in ``cfg_clk`` flops and reset
only by ``cfg_rst_n``.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x45434D50
     - fixed identification
   * - 0x004
     - ``STATUS``
     - RO
     - 0
     - bit 0 ``TABLE_BUSY`` (as ``TABLE_CONTROL.BUSY``), bit 1
       ``QUALITY_READY`` (the state SRAMs are cleared and samples are taken)
   * - 0x008
     - ``PRESCALER``
     - RW
     - 999
     - bits 15:0, a tick every ``PRESCALER + 1`` cycles; a value below 15 is
       stored as 15
   * - 0x00C
     - ``LOAD_DROPPED``
     - RO
     - 0
     - bits 15:0, load samples dropped, saturating at 0xFFFF
   * - 0x010
     - ``DEPTH_DROPPED``
     - RO
     - 0
     - bits 15:0, queue-depth samples dropped, saturating at 0xFFFF
   * - 0x020 + 4k
     - ``TIMEOUT0`` to ``TIMEOUT7``
     - RW
     - 512
     - bits 12:0, flowlet timeout in ticks; a value above 4,096 is stored as
       4,096
   * - 0x040 + 4(j-1)
     - ``LOAD_THRESHOLD1`` to ``7``
     - RW
     - 0xFFFF
     - bits 15:0
   * - 0x060 + 4(j-1)
     - ``DEPTH_THRESHOLD1`` to ``7``
     - RW
     - 0xFFFF
     - bits 15:0
   * - 0x100
     - ``TABLE_SELECT``
     - RW
     - 0
     - bits 1:0
   * - 0x104
     - ``TABLE_ADDRESS``
     - RW
     - 0
     - bits 10:0
   * - 0x108
     - ``TABLE_DATA_LOW``
     - RW
     - 0
     - bits 31:0
   * - 0x10C
     - ``TABLE_DATA_HIGH``
     - RW
     - 0
     - bits 31:0
   * - 0x110
     - ``TABLE_CONTROL``
     - RW
     - 0
     - write bit 0 ``GO``; read bit 0 ``BUSY``

AXI4-Lite responses
~~~~~~~~~~~~~~~~~~~

The slave takes a write when both ``axi_awvalid`` and ``axi_wvalid`` are high,
raising ``axi_awready`` and ``axi_wready`` together, and has at most one write
and one read outstanding. A new write is taken no earlier than the
``cfg_clk`` edge that takes the previous write response, and likewise for
reads. The response is OKAY (0) or SLVERR (2).

.. list-table::
   :header-rows: 1

   * - Access
     - Response
     - Effect
   * - Read of a listed address
     - OKAY
     - the register
   * - Write of a RW register with ``axi_wstrb`` = 0xF
     - OKAY
     - written; a settings write is answered once it is in the core flop
   * - Write with any other ``axi_wstrb``, to an RO or unlisted address, or
       with address bits 1:0 not zero
     - SLVERR
     - none
   * - Read of an unlisted address or with address bits 1:0 not zero
     - SLVERR
     - ``axi_rdata`` is 0
   * - Write of ``TABLE_SELECT`` to ``TABLE_CONTROL`` while ``BUSY`` is 1,
       or ``GO`` with ``TABLE_SELECT`` 3
     - SLVERR
     - none
   * - Write of ``TABLE_CONTROL`` with bit 0 clear while ``BUSY`` is 0
     - OKAY
     - none

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Meeting
     - Outcome
   * - A table command and a lookup of the same descriptor or member row
     - A hit taken before the command's write slot uses the old row, and a
       hit taken after it the new one. Because software cannot see the slot,
       a hit taken between ``GO`` and ``BUSY`` returning to 0 may see either,
       and every hit taken after that sees the new row.
   * - A flowlet write-back, a flowlet table command and a lookup on one
       regfile row
     - The write-back and the command never land on the same edge, because
       the command's slot is a cycle without a hit. A lookup sees every
       decision and command that was made before its own decision, whether
       or not it has reached the regfile, for its own entry, and is
       unaffected by writes to the other three entries of the row. A
       regfile read of a row that is written on the same edge returns the
       old row.
   * - A band update and a lookup of the same port
     - The lookup uses the band before the update or after it, as given under
       Quality bands.
   * - Two samples for one port
     - On one bus, samples at least two cycles apart are both folded in, in
       order. On the two buses in the same cycle, both are folded in and the
       port ends with the larger of the two new source bands.
   * - An AXI4-Lite read and write of one register
     - A read taken in the same cycle as the write, or before it, returns the
       old value. A read taken after the write's response returns the new
       value. A read taken while the write is outstanding may return either.
   * - A table command and ``core_rst_n``
     - The command completes in all four replicas after the reset, before
       ``hit_ready`` rises.
   * - A table command and ``cfg_rst_n``
     - The command completes in all four replicas. ``BUSY`` reads 1 until it
       has, and ``GO`` is refused until then.
   * - A table command and both resets together (their low periods overlap)
     - Both copies of the command are cleared, so the command is dropped and
       ``BUSY`` reads 0 after the resets. Software issues it again. A
       partition may or may not have written it.
   * - A settings write and ``core_rst_n``
     - No write is taken while the core domain is in reset. One taken before
       is applied after the reset and then answered.
