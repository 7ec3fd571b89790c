Flat setup margin and the top's own skew
========================================

After record *Hold delay cells, hold margins by path class, and the top's
skew*, `main` failed flat setup at SS by 0.1 ps (``hit_hash_b[72]`` into
``u_partition2/h_hash_b[8]_reg``) and missed both top skew targets (103.9 ps).
This record gives the two flow changes that followed and the runs that judged
them. Every run was made on one machine with 15 cores.

Runs
----

- **pmargin**: the partition's ECO and final stages of ``c6def34`` on relW's
  routed partition.
- **skew3a**: the top's ECO and final stages with one clock pass (the flow of
  ``c6def34``) on relW's routed top, with relW's partition.
- **skew3b**: a second clock pass alone on skew3a's first ECO pass.
- **relX**: ``make signoff`` of ``c6def34``, stopped in the top's ECO once
  skew3b had shown the need for a second clock pass.
- **relY**, **relZ**: two clean-checkout ``make signoff`` runs of ``d2d188a``
  side by side, each in a fresh clone with an empty ``HOME``.

Partition setup margin
----------------------

The hold repair's ``-setup_margin`` alone changed nothing: with 20 ps the
partition's clock tree and global route databases were byte-equal to relW's.
The resizer judges a hold cell by its estimated delay at the load, 80 ps for
``HB4xp67``, while the routed cell on that input took 125.5 ps at SS. The ECO's
setup repair to 20 ps does act. In pmargin it resized six cells::

   final |       0 |       6 |        0 |      0 |     0 |    +0.0% |   22.988 |   -33137.6 |        0.0 |      0 | u_result_fifo.stored\[3\]_reg/D

and the partition's worst setup at SS went from +10.2 to +22.2 ps, with 369
hold buffers as before. In relY's flat report the worst hit input,
``hit_hash_b[69]``, reads +10.1 ps at SS.

The top's own skew
------------------

On relW's routed top the load SRAM's clock gate sat at the far end of a trunk
net, and its SRAM was clocked 56.3 ps after the own registers' mean. The first
ECO pass now delays every leaf more than 40 ps below the latest own register by
a copy of its own buffer (from branch ``attempt/leaf-floor``), and after the
pass's repairs hangs that gate on an earlier net within 60 um::

   clock: u_quality_engine.u_load.u_state.u_clock_gate.u_icg hung on net7309, 9.5 ps from the wanted arrival

The move is made after every resizer command of the pass, since the resizer
stops on a net changed behind it (EST-0104). Routed, it took the leaves below
net7309 from 479 to 496 ps. skew3a ended with 59.6 ps over every clock pin and
57.0 ps over the top's own (target 50). A second clock pass measures the first
one's routed result: skew3b delayed 61 more leaves and left the own registers
within 41.4 ps, both SRAMs inside that range.

Results
-------

======================================== ================ ================
Figure                                   hold2            relY
======================================== ================ ================
Top skew at SS, every pin / own (ps)     103.9 / 103.9    57.6 / 47.7
Hold buffers, partition / top            369 / 322        369 / 318
Flat setup at SS / hold at FF (ps)       -0.1 / +6.5      -3.2 / +1.4
Top setup / hold at sign-off (ps)        +15.7 / +8.6     +11.0 / +2.5
Top power (mW)                           165.62           166.07
Top cell area (um2)                      2,504.1          2,523.6
======================================== ================ ================

relY: SIGNOFF PASS at both levels (29 and 30 checks), and every project check
passed except::

   flat_timing: worst max path across a partition edge: core_reset_n_reg/QN to u_partition3/u_result_fifo.stored[1]_reg/D, slack -3.2 ps
   flat_timing: FAIL func ss

relZ was equal to relY in all 367 build files compared, apart from the dates
in SPEF and GDS records and the sign-off's generated mutant models.

Not done
--------

The flat setup miss on the reset path and the flat hold of +1.4 ps were not
read further. In relY's ECO an FF-only hold pass put an ``HB4xp67`` on
``core_rst_n`` that read -107.9 ps at SS before the last SS pass repaired it;
hold passes that load FF alone cannot see what a delay cell costs at SS. No
``signoff run --release``, ``--record`` or ``make handoff`` was run on relY.
