Member table rebank
===================

The new SRAM release withdraws the ``fakeram_256x128`` shape, around which the
member table of ``ecmp_partition`` was drawn. The table is now built from four
``fakeram_256x64`` macros in two side-by-side pairs. Its capacity stays at
2,048 members of 32 bits, in 512 rows of four, and its read stays one cycle,
addressed at S4 and registered at S5. Nothing else in the design changed for
the rebank.

.. list-table::
   :header-rows: 1

   * - Table, per partition
     - Before the rebank
     - After the rebank
   * - Group descriptors (1,024 x 32 bit)
     - 2 x ``fakeram_256x64``
     - 2 x ``fakeram_256x64``
   * - Members (2,048 x 32 bit)
     - 2 x ``fakeram_256x128``
     - 4 x ``fakeram_256x64``
   * - Flowlets (2,048 x 16 bit)
     - 4 x ``fakeregfile_128x64``
     - 4 x ``fakeregfile_128x64``
   * - Macros per partition
     - 8
     - 10
   * - Whole design, with the top's two ``fakeram_256x64``
     - 34
     - 42

Pair 0 holds member rows 0 to 255 and pair 1 rows 256 to 511. Within a pair,
the west macro holds members 0 and 1 of each row and the east macro members 2
and 3, so a lookup reads both macros of one pair at the same address. The pair
select (bit 10 of the member index) is decoded with the address at S4 and picks
the row at S5. A table command writes one 64-bit word, two members, into one
macro. The four member macros take 2,809 um2, the same area as the two
withdrawn macros, as four 16.72 x 42.0 um blocks. In the partition of release
1.0 (floorplan of run record *Partition outline at 1:1.1 with the regfiles as
a column pair*), the pairs stand one above the other east of the
middle, between the descriptor column and the regfile column pair, each
around an 11.95 um channel.

Latency
-------

The bound is 10 cycles from the hit register to the result register, without
contention. Every run of the testbench prints the worst latency that it saw.

.. list-table::
   :header-rows: 1

   * - Simulation
     - Runs
     - Worst latency
     - Run and commit
   * - RTL of commit ``d8b9693``, sign-off ``bench``
     - 12 at each level
     - 8 cycles
     - both sign-off runs of the release run of ``43e0838``
   * - Final netlist of the top, sign-off ``gatesim``
     - 48
     - 8 cycles
     - the top's sign-off run of the release run of ``43e0838``
       (run record *Release 1.0*)
   * - Final netlist of the partition, sign-off ``gatesim``
     - 48
     - 8 cycles
     - the partition's sign-off run of the same build

The gate-level runs are the 12 bench runs, each from four starting states
(three random and all ones), simulated without cell delays. In the top's runs
the partitions are simulated from their RTL.

The withdrawn shape
-------------------

The flow builds its library set at run time from the installed kit and leaves
``fakeram_256x128`` out of every LEF, Liberty and GDS list, so no netlist can
name it. ``make check-netlist`` fails when a netlist or a library list names
the shape, or when the macro count is not 10 in the partition or 6 in the top.
``make test`` runs it on the partition's synthesized netlist, and the landing
tests give it a netlist that names the shape, which it must refuse.

In the release run the commands of ``make check-netlist`` were run on the
synthesized and the final netlist of each level, with the five library lists
of the same build (run record *Release 1.0*). All four pass. They count 10
macros in the partition (6 ``fakeram_256x64`` and 4 ``fakeregfile_128x64``)
and 6 in the top (4 ``ecmp_partition`` and 2 ``fakeram_256x64``), and each
ends with ``PASS: no fakeram_256x128 in 6 files``.

In both sign-off runs, LVS lists the kit macros that it
takes as black boxes: ``fakeram_256x64`` and ``fakeregfile_128x64`` in the
partition, and ``fakeram_256x64`` in the top.
