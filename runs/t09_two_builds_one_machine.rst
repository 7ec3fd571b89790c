Two builds of the release commit on one machine
===============================================

A clean-checkout ``make signoff`` of release 1.0 (commit ``43e0838``) on
another machine ended with SIGNOFF FAIL for ``ecmp_top`` on ``record``
(hold 22.7 ps against a recorded 0.9 ps), and its figures differed from the
release run R3 by up to 12 ps of setup. To find where builds part, the
partition of ``43e0838`` was built twice on this machine (runs A and B), side
by side from two clean clones with an empty ``HOME``, with
``make build/ecmp_partition/6_final.gds views``. The top was not built in
this round.

Where the builds part
---------------------

Each stage's output was compared byte by byte. The written databases repeat
exactly where the work repeats, so a byte comparison is enough::

   same 1_synth.v
   same 2_floorplan.odb
   same 3_1_global_place.odb
   same 3_place.odb
   DIFF 4_cts.odb
   DIFF 5_1_grt.odb ... 6_final.gds   (every later output)

The logs of the clock tree stage are equal line for line in A and B. The DEF
written from the two ``4_cts.odb`` differs in two lines only, the orientation
of two tree buffers that sit one above the other::

   A  - delaybuf_4_core_clk BUFx12f_ASAP7_75t_L + SOURCE TIMING + PLACED ( 61452 73440 ) N ;
   A  - delaybuf_5_core_clk BUFx12f_ASAP7_75t_L + SOURCE TIMING + PLACED ( 61452 74520 ) FN ;
   B  - delaybuf_4_core_clk BUFx12f_ASAP7_75t_L + SOURCE TIMING + PLACED ( 61452 73440 ) FN ;
   B  - delaybuf_5_core_clk BUFx12f_ASAP7_75t_L + SOURCE TIMING + PLACED ( 61452 74520 ) N ;

The clock tree stage was then run five more times on A's ``3_place.odb``,
three times as the flow runs it and twice under ``setarch x86_64 -R``
(address randomization off). The five databases came out in four versions.
They differ only in the orientation of tree and slew buffers in the column
at x = 61.452 um, and two of them log ``Mirrored 7115 instances`` where the
others log 7116.

Cause
-----

The step that does not repeat is the tool's ``optimize_mirroring``, the last
placement step of the clock tree stage. It keeps the net boxes in a hash map
keyed by the net's address, sorts them by half-perimeter with a sort that is
not stable, and takes the candidate cells in that order. A cell is mirrored
when the flip does not lengthen its nets, so the order decides between cells
whose flips tie, such as buffers stacked in one column. Addresses differ from
run to run, also with address randomization off, because the stage's
multithreaded steps allocate memory before it. The thread counts of the flow
are pinned (4, and 8 for detailed routing), and no step of the flow reads
file dates, the host or a clock.

``optimize_mirroring`` also runs at the end of detailed placement, where A and
B came out equal. It can differ there too whenever ties meet a different
address order.

Spread that it causes
---------------------

One cell's orientation at 4_cts changes every later route, so the repair
steps and the ECO see other parasitics:

.. list-table::
   :header-rows: 1

   * - Figure (flow's own reports, partition)
     - A
     - B
   * - 4_cts setup / hold, estimated
     - +5.4 / +5.7 ps
     - +5.4 / +5.7 ps
   * - 5_1_grt cells
     - 17,249
     - 17,248
   * - ECO, extracted, before repair: setup / hold
     - +1.2 / -0.4 ps
     - +2.1 / -2.0 ps
   * - ECO cells changed, nets routed again
     - 97, 194
     - 99, 192
   * - ECO route
     - clean
     - ``[ERROR DRT-1231] Pin s5_length\[1\]_reg/SE does not have access point``,
       routed again in a new session
   * - 5_3_eco cells, cell area
     - 17,345, 2,289.9 um2
     - 17,347, 2,290.6 um2
   * - 6_final setup / hold, flow's extraction
     - +6.2 / +10.0 ps
     - +7.8 / +10.0 ps

So two builds of one commit on one machine differ in the partition by
1.6 ps of setup and take different ECO routes, one of them through DRT-1231.
The release run R3 and the earlier run of ``1fcf91a`` (same partition flow)
gave 17,349 and 17,345 cells after the ECO on this machine as well. The
top's spread between builds was not measured in this round.

Machine or flow
---------------

The spread comes from the flow's use of a tool step that does not repeat, not
from the machine: it appears between two builds on one machine, and on one
placement within one checkout. Whether the other machine adds a spread of its
own is not known, since its stage outputs were not available to compare.

Open
----

- The flow still runs ``optimize_mirroring`` in detailed placement, the clock
  tree stage and no other. A repeatable replacement was not written or run in
  this round, so no second build of a fixed commit exists.
- The stages after 4_cts (global route, detailed route with 8 threads, the
  ECO, extraction) were not run twice on equal inputs, so whether they repeat
  on their own is not known.
- DRT-1231 at its cause: build B's database with the failing pin is kept for
  the next round, and its placement was not read yet.
