Repeatable mirroring: two equal builds of the partition
=======================================================

Record *Two builds of the release commit on one machine* traced the spread
between builds to ``optimize_mirroring``, whose ties follow memory addresses.
Commit ``03fd40b`` replaces it in detailed placement and in the clock tree
stage with the flow's ``mirror_cells`` (``flow/lib/common.tcl``). The rule
is the tool's: a cell with a pin on the edge of a net's box is mirrored when
the flip does not lengthen its nets, and nets above 100 pins are left out.
The nets are taken from the longest down, ties in name order, and the cells
in the order in which they are first found.

Clock tree stage on one placement
---------------------------------

The clock tree stage was run four times with ``mirror_cells`` on build A's
``3_place.odb`` of ``43e0838``, three of them at once. All four databases
were equal (md5 ``ebfc5abe...``), where the tool's step had given four
versions in five runs. On that placement it mirrored fewer cells and shortened
the wires less than the tool::

   tool:          [INFO DPL-0020] Mirrored 7116 instances,  HPWL 113964.0 to 112303.4 u (-1.5 %)
   mirror_cells:  flow: mirrored 6147 of 13573 candidate cells, half-perimeter wire length 113964.0 to 112701.9 um (-1.1 %)

The tool finds candidates by each pin's average position and this proc by the
centre of the pin's box, which explains part of the difference. The cause was
not traced further.

Two builds of ``03fd40b``
-------------------------

The partition of ``03fd40b`` was built twice (runs A2 and B2), side by side
from two clean clones with an empty ``HOME``, with
``make build/ecmp_partition/6_final.gds views``, 17:39 to 18:27::

   same 1_synth.v, 2_floorplan.odb, 3_1_global_place.odb, 3_place.odb, 4_cts.odb
   same 5_1_grt.odb, 5_2_route.odb, 5_3_eco_before.spef, 5_3_eco_unrouted.odb, 5_3_eco.odb
   same 6_final.odb, 6_final.def, 6_final.v
   same views: ecmp_partition.lef, ecmp_partition_ss.lib, _ff.lib, _tt.lib
   DIFF 6_final.spef   only its *DATE line
   DIFF 6_final.gds    206 bytes, the library and structure dates

Neither ECO route met DRT-1231. The figures, equal in both builds, against
the two builds of ``43e0838``:

.. list-table::
   :header-rows: 1

   * - Figure (flow's own reports, partition)
     - ``43e0838`` A / B
     - ``03fd40b`` A2 = B2
   * - 4_cts setup / hold, estimated
     - +5.4 / +5.7 ps
     - +2.7 / +9.0 ps
   * - 5_1_grt setup / hold
     -
     - -1.4 / +3.9 ps, overflow 0
   * - ECO, extracted, before repair: setup / hold
     - +1.2 / -0.4 ps and +2.1 / -2.0 ps
     - +18.2 / +3.5 ps
   * - 5_3_eco cells, cell area
     - 17,345 / 17,347, 2,289.9 / 2,290.6 um2
     - 17,305, 2,287.2 um2
   * - 6_final setup / hold, flow's extraction
     - +6.2 / +10.0 and +7.8 / +10.0 ps
     - +16.2 / +9.9 ps

Not run
-------

- The top of ``03fd40b`` was not built, so its repeatability, its sign-off
  and the flat timing on this flow are not known. The top's stages use the
  same two mirroring calls and the same tools, and add five ECO passes.
- No sign-off run was made on these builds. ``make signoff`` of one commit
  from a clean checkout, twice, is the next step toward release 1.0.1, and
  ``runs/signoff.csv`` is to be recorded from the first of them.

The placement around the DRT-1231 pin of build B
------------------------------------------------

In build B of ``43e0838`` the ECO's route stopped on
``s5_length\[1\]_reg/SE``. That database was read around the pin:

- the cell is an ``SDFHx1_ASAP7_75t_L`` at (23.706, 3.510) um, mirrored in
  y (``MX``), 3.5 um from the die's south edge, among the hit input
  buffers;
- its SE pin is an M2 bar across almost the whole cell (x 0.211 to 1.229 um
  in the cell) with two M1 stubs; mirrored, the bar lies 27 nm below the M2
  VSS rail at y = 3.771 um;
- the nearest cells in its row are two sites away on each side
  (``s4_length\[1\]_reg`` and ``input2637``), and the row above holds two
  more scan flops, ``s4_length\[13\]_reg`` and ``s6_length\[1\]_reg``,
  whose own SE bars lie just above the same rail;
- macros, halos, row ends and the straps above M2 around it were not read.

Every DRT-1231 seen so far was on the SE pin of an ``SDFHx1`` (band registers
of the quality engine, ``u_result_fifo.store\[2\]\[13\]_reg`` on the other
machine, and this one). The cause is not yet shown. Two leads for the next
round: the detailed placement in the global route stage and in the ECO runs
without the placement padding of one site that detailed placement and the
clock tree stage set, and the SE bars of flops in facing rows meet at one M2
rail.
