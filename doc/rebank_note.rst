Member table rebank
===================

The new SRAM release withdraws the ``fakeram_256x128`` shape that the member
table was drawn around. The member table keeps its capacity (2,048 members of
32 bits, in rows of four) and its read latency (one cycle, registered at S5),
and is now built from four ``fakeram_256x64`` macros in two side-by-side pairs.
Nothing else in the design changed for the rebank.

Macros per partition
--------------------

.. list-table::
   :header-rows: 1

   * - Table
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
   * - Per partition
     - 8
     - 10
   * - Whole design, with the top's two state SRAMs
     - 34
     - 42

Pair 0 holds member rows 0 to 255 and pair 1 rows 256 to 511. Within a pair,
the west macro holds members 0 and 1 of each row and the east macro members 2
and 3, so a lookup reads both macros of one pair and the pair select
(member index bit 10) picks the row at S5. A table command writes one 64-bit
word, two members, into one macro. The member macros take 2,809 um2, the same
area as the two withdrawn 256x128 macros, in a different shape (four 16.72 x
42.0 um blocks). The macro count is checked by ``make check-netlist``.

The withdrawn shape
-------------------

The flow builds its library set at run time from the installed kit and leaves
``fakeram_256x128`` out of every LEF, Liberty and GDS list, so no netlist can
name it. ``make check-netlist`` fails if any synthesized netlist or library
list names it. It passed on both levels' synthesized netlists at commit
``06faf4c`` in CI.

Latency
-------

The resolution latency bound is at most 10 cycles from the hit register to
the result register, without contention. The worst latency that the testbench
measured over all 12 runs, on the RTL at commit ``b1d43e4``, is 8 cycles
(``FIGURE latency_cycles 8`` in every run, sign-off ``bench``). The member
read still takes one stage (S5), with the pair select added to the S4 address
decode. Gate-level runs of the same bench, which the full sign-off makes, are
not yet recorded.
