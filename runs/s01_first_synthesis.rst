First synthesis and the number of candidates
============================================

Both levels were synthesized at full size with Yosys, mapped to the kit at
the slow corner (LVT flops, LVT, RVT and SLVT logic), with ``CANDIDATES`` at
4, the most that the plan accepts. The counts below are from commit
``0e29f07``, as ``scripts/check_netlist.py`` and Yosys ``stat`` give them.

.. list-table::
   :header-rows: 1

   * - Level
     - Standard cells
     - Cell area (um2)
     - Macros
     - Planned cells
   * - ``ecmp_partition``
     - 13,714
     - 1,646 (6,983 with macros)
     - 6 ``fakeram_256x64``, 4 ``fakeregfile_128x64``
     - about 21,000
   * - ``ecmp_top`` (partitions as black boxes)
     - 13,729
     - 3,171 with macros
     - 2 ``fakeram_256x64``, 4 ``ecmp_partition``
     - about 10,000

``CANDIDATES`` stays at 4. Fewer candidates only remove cells (one quality
lookup of 256 x 3 bits and one best-pick input each), so 4 is the setting
nearest the planned partition size. The partition is still about 35 % below
the plan's estimate. The plan's figure is therefore corrected to the
measured one: about 14,000 cells per partition after synthesis, about 14,800
once placed with buffers and taps left out. Nothing was added or removed to
move the count.

The top is about 37 % above its estimate. Most of the excess is the two
256 x 3 band arrays of the quality engine (one for each source) and their
read multiplexers, which the plan counted as one.

The locked sizes (42,000 cells for the partition and 20,000 for the top)
are twice the requirements' estimates, so the size check passes with room
at both levels.
