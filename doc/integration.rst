Eppingen-ECMP integration notes
===============================

Eppingen-ECMP is delivered as the hardened top ``ecmp_top``, which contains its
four resolution partitions. You place it as one macro in the leaf switch, with
its south edge towards the four ingress pipelines and its north edge towards
the register bus, the egress sample buses and the clock controller. The ports,
registers and behaviour are specified in the Eppingen-ECMP interface, and these
notes cover what you need to connect and program it.

Instantiation
-------------

The top has no parameters to override. The four pipes are packed into vectors
with pipe 0 in the low bits, as given in Eppingen-ECMP interface, Top ports.

.. code-block:: systemverilog

   ecmp_top u_ecmp (
     .core_clk          (core_clk),
     .core_rst_n        (ecmp_core_rst_n),
     .cfg_rst_n         (ecmp_cfg_rst_n),
     .cfg_phase         (cfg_phase),
     .scan_en           (scan_en),
     .scan_in           (ecmp_scan_in),
     .scan_out          (ecmp_scan_out),
     .hit_valid         (lookup_hit_valid),
     .hit_ready         (lookup_hit_ready),
     .hit_group         (lookup_hit_group),
     .hit_acl_override  (lookup_hit_acl_override),
     .hit_acl_group     (lookup_hit_acl_group),
     .hit_hash_a        (lookup_hit_hash_a),
     .hit_hash_b        (lookup_hit_hash_b),
     .hit_length        (lookup_hit_length),
     .result_valid      (nexthop_valid),
     .result_ready      (nexthop_ready),
     .result_next_hop   (nexthop_index),
     .result_port       (nexthop_port),
     .result_length     (nexthop_length),
     .axi_awvalid       (ecmp_axi_awvalid),
     .axi_awready       (ecmp_axi_awready),
     .axi_awaddr        (ecmp_axi_awaddr),
     .axi_wvalid        (ecmp_axi_wvalid),
     .axi_wready        (ecmp_axi_wready),
     .axi_wdata         (ecmp_axi_wdata),
     .axi_wstrb         (ecmp_axi_wstrb),
     .axi_bvalid        (ecmp_axi_bvalid),
     .axi_bready        (ecmp_axi_bready),
     .axi_bresp         (ecmp_axi_bresp),
     .axi_arvalid       (ecmp_axi_arvalid),
     .axi_arready       (ecmp_axi_arready),
     .axi_araddr        (ecmp_axi_araddr),
     .axi_rvalid        (ecmp_axi_rvalid),
     .axi_rready        (ecmp_axi_rready),
     .axi_rdata         (ecmp_axi_rdata),
     .axi_rresp         (ecmp_axi_rresp),
     .load_sample_valid (load_sample_valid),
     .load_sample_port  (load_sample_port),
     .load_sample_value (load_sample_value),
     .depth_sample_valid(depth_sample_valid),
     .depth_sample_port (depth_sample_port),
     .depth_sample_value(depth_sample_value)
   );

Clocking
--------

Connect ``core_clk`` (1.0 GHz) from the chip tree. ``cfg_clk`` (500 MHz) is made
inside the top, so you provide ``cfg_phase`` instead, driven by the clock
controller high in every other ``core_clk`` cycle. ``cfg_clk`` rises on the
``core_clk`` edge that begins each cycle in which ``cfg_phase`` is high. Your
AXI4-Lite master must be clocked on those same edges, for example by a clock
gate of your own enabled by the same phase. Keep ``cfg_phase`` toggling from
power-up on, also while the resets are low, because ``cfg_rst_n`` is sampled by
``cfg_clk``.

The top's SDC defines ``cfg_clk`` as a clock generated from ``core_clk`` at the
divider's gate output, with the edges ``{1 2 5}``. Paths between the two clocks
are timed as synchronous. In shift mode ``core_clk`` runs at 100 MHz and
``cfg_clk`` equals it.

Resets
------

Both resets are synchronous and active low, and you may assert either alone.
At power-up, assert both together with ``core_clk`` and ``cfg_phase`` running,
and hold each low for at least 2 cycles of its own clock.

.. list-table::
   :header-rows: 1

   * - Reset
     - Use
     - After release
   * - ``core_rst_n``
     - Restarts lookups, the quality engine and the time. Settings return to
       their reset values. The descriptor and member tables keep their contents.
     - ``hit_ready`` rises after the 128-cycle flowlet clear and any held table
       command. ``STATUS.QUALITY_READY`` sets after the 256-cycle state clear.
   * - ``cfg_rst_n``
     - Recovers the register bus. Lookups and settings are not affected.
     - AXI4-Lite is ready in the first ``cfg_clk`` cycle. ``BUSY`` may read 1
       until a held command completes.

No port takes a transfer while the logic behind it is in reset. Every AXI4-Lite
ready is low while either domain is in reset.

Scan
----

``scan_en`` selects shift. ``scan_in[19:0]`` and ``scan_out[19:0]`` carry 20
chains. Partition *p* uses bits ``4p+3:4p``, and the top's own logic uses bits
``19:16``. The scan flops have an inverting output, so every chain inverts its
data once per flop, and your ATPG setup must take that from the netlist. A
chain that changes clock domain has a lockup latch at that point. In the RTL
``scan_out`` is tied to zero, and the chains exist only in the hand-off
netlist.

Port budgets
------------

The top is closed with these external delays in functional mode. Your timing
must give the block at least the remaining part of the cycle.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``hit_valid`` and the ``hit_`` data
     - ``core_clk``
     - 650 ps
     -
   * - ``hit_ready``
     - ``core_clk``
     -
     - 650 ps
   * - ``result_*``
     - ``core_clk``
     - 500 ps on ``result_ready``
     - 450 ps
   * - ``load_sample_*``, ``depth_sample_*``
     - ``core_clk``
     - 500 ps
     -
   * - ``axi_*``
     - ``cfg_clk``
     - 900 ps
     - 900 ps
   * - every other port
     - ``core_clk``
     - 500 ps
     - 500 ps

Every input is modelled as driven by ``BUFx2_ASAP7_75t_L`` and every output as
loaded with 10 fF. ``hit_ready`` comes straight from a flop, so your lookup
stage can use it in the same cycle. In shift mode every port has 2.0 ns of
input and output delay.

Programming
-----------

Every register write must use ``axi_wstrb`` 0xF, and a write that returns
SLVERR had no effect. To write one table row:

#. Read ``TABLE_CONTROL`` until ``BUSY`` is 0.
#. Write ``TABLE_SELECT`` (0 descriptors, 1 members, 2 flowlets).
#. Write ``TABLE_ADDRESS`` with the row, word or entry.
#. Write ``TABLE_DATA_LOW`` and ``TABLE_DATA_HIGH``.
#. Write 1 to ``TABLE_CONTROL`` (``GO``).
#. Read ``TABLE_CONTROL`` until ``BUSY`` is 0. The row is then in all four
   partitions.

The command registers keep their values between commands, so you need to
rewrite only what changes. The address and data layout of each table is in
Eppingen-ECMP interface, Tables.

Software must also keep these rules:

* Write both halves of a descriptor or member row. The tables cannot be read
  back, so keep a copy of them in software.
* Start a dynamic group on a row (``base`` a multiple of 4) and give it a
  multiple of four members. Other settings give an unspecified member.
* Keep ``PRESCALER`` at 15 or more. A smaller value is stored as 15, because
  the flowlet sweep needs a tick of at least 16 cycles.
* Keep each timeout at 4,096 ticks or less. A larger value is stored as 4,096.
* Program the band thresholds before you rely on bands. Their reset value
  0xFFFF holds every band at 0 for samples below 0xFFFF.
* Deliver at most one sample every two cycles on each sample bus. A sample one
  cycle after an accepted one is dropped and counted.
* To change a group without a lookup seeing a mix, write its new members into
  unused rows first and then rewrite its descriptor row.

Hand-off views
--------------

Running ``make`` in a clean checkout builds every view for both levels,
``ecmp_partition`` and ``ecmp_top``.

.. list-table::
   :header-rows: 1

   * - View
     - Use
   * - GDS
     - layout for chip assembly
   * - LEF
     - abstract for chip floorplanning and routing
   * - Liberty
     - timing model for chip-level timing
   * - Netlist
     - gate-level Verilog with scan chains, for simulation and equivalence
   * - SPEF
     - extracted parasitics
   * - SDC
     - constraints for each mode, ``func`` and ``shift``

The SRAM models of the kit have a typical view only, so the Liberty timing of
paths through SRAMs is an estimate at the slow and fast corners.
