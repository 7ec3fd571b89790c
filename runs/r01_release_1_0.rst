Release 1.0
===========

Release 1.0 is commit ``43e0838``. It was built in a folder of its own from a
clean clone checked out at that commit, with an empty ``HOME`` and nothing
pulled in (run R3): one ``make signoff``, then ``make handoff``, then
``signoff run signoff/NAME.toml --release`` at each level, each into its own
folder.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - ``make signoff``
     - 02:37 to 04:35 (1 h 58 min); partition GDS at 02:56, top GDS at 04:10
     - exit status 0: SIGNOFF PASS at both levels, and every project check
       passed
   * - ``make handoff``
     - 04:35 to 04:37
     - ``handoff: PASS, 22 views``, nothing rebuilt
   * - ``signoff run --release``, partition
     - 04:37 to 04:42
     - SIGNOFF PASS, 29 passed
   * - ``signoff run --release``, top
     - 04:42 to 04:55
     - SIGNOFF PASS, 30 passed

The top's five ECO passes ran without DRT-1231 and without RSZ-0074. The last
pass started from -4.8 ps of setup at SS and closed it.

The tool's and the checks' lines::

   SIGNOFF PASS ecmp_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ecmp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   scan_shift: PASS ecmp_partition, 4 chains
   scan_shift: PASS ecmp_top, 20 chains
   flat_timing: func ss: setup WNS 0.7 ps, TNS 0.0 ps, hold WNS 25.4 ps, across partition edges setup 0.7 ps, hold 28.6 ps
   flat_timing: func ff: setup WNS 138.7 ps, TNS 0.0 ps, hold WNS 3.4 ps, across partition edges setup 138.7 ps, hold 8.2 ps
   flat_timing: shift ss: setup WNS 4758.6 ps, TNS 0.0 ps, hold WNS 25.4 ps, across partition edges setup 7502.6 ps, hold 28.6 ps
   flat_timing: shift ff: setup WNS 4847.3 ps, TNS 0.0 ps, hold WNS 3.4 ps, across partition edges setup 7692.9 ps, hold 8.2 ps
   clock_report: PASS ecmp_top ss, within 50.0 ps
   clock_report: PASS ecmp_top ff, within 50.0 ps
   check_floorplan: PASS ecmp_partition, 0 failures
   check_floorplan: PASS ecmp_top, 0 failures

Against the signed-off run of ``368ef5a``
-----------------------------------------

The README's table was taken from the run of ``368ef5a`` (record *make
signoff from a clean checkout*) and now comes from this run. The flow is not
bit-repeatable, so the ECO passes took other paths. The largest change is the
top's setup margin.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``368ef5a``
     - ``43e0838``
   * - Partition setup at SS / hold
     - +8.3 / +7.3 ps
     - +7.3 / +9.4 ps
   * - Top setup at SS / hold
     - +17.0 / +18.4 ps
     - +3.8 / +17.3 ps
   * - Flat timing: setup at SS / hold at FF
     - +3.6 / +3.9 ps
     - +0.7 / +3.4 ps
   * - Port skew, partition / top
     - 24.6 / 34.4 ps
     - 24.5 / 36.3 ps
   * - Clock slew at TT, partition / top
     - 42.0 / 36.0 ps
     - 43.8 / 44.8 ps
   * - IR drop VDD / VSS, partition
     - 0.322 / 0.210 %
     - 0.323 / 0.212 %
   * - IR drop VDD / VSS, top
     - 1.50 / 1.79 %
     - 1.50 / 1.79 %
   * - Power, partition / top
     - 38.5 / 166.2 mW
     - 38.5 / 166.2 mW
   * - Placed cells, partition / top
     - 17,336 / 21,359
     - 17,349 / 21,396
   * - Mutants caught, all / control, partition
     - 28 / 14
     - 29 / 14
   * - Mutants caught, all / control, top
     - 26 / 18
     - 28 / 19

The mutant figures changed with the bench (record *Bench sections for the last
mutant survivors*). The release run's survivors are top 2, 13 and 98, and
partition 7, 95, 99, 104, 105, 106 and 109, as that record lists.

Worst latency was 8 cycles in all 12 bench runs at each level and in all 48
gate-level runs of each level's final netlist (and of its synthesized
netlist), read from the runs' ``FIGURE latency_cycles`` lines.

The withdrawn shape
-------------------

The commands of ``make check-netlist`` were run by hand on the synthesized
and final netlists of both levels of this build, with the five library lists
of ``build/kit``::

   build/ecmp_partition/6_final.v:
     macros                         10
       fakeram_256x64                6
       fakeregfile_128x64            4
   PASS: no fakeram_256x128 in 6 files
   build/ecmp_top/6_final.v:
     macros                          6
       ecmp_partition                4
       fakeram_256x64                2
   PASS: no fakeram_256x128 in 6 files

The synthesized netlists gave the same counts and the same PASS line.

Figures and pictures
--------------------

``make integration-figures`` (``scripts/integration_figures.py``) was run on
this build and printed every figure group. The integration notes and the rebank
note now take their layout, clock, timing-view, IR and power figures from it.
The routed pictures ``doc/images/ecmp_partition_routed.png`` and
``ecmp_top_routed.png`` were drawn from this build's final DEF by
``flow/image.py``.

Earlier attempts
----------------

The first clean run meant for the release, of commit ``1fcf91a`` (run R1),
stopped in the top's last ECO pass on RSZ-0074 (record *Top: ECO setup repair
stopped by RSZ-0074*), which commit ``43e0838`` handles. Run R2, of commit
``488a310`` with the old ECO, was stopped by hand in the top's detailed route
so that this run could take its place. Nothing of either run counts as a
result.

Between ``368ef5a`` and the release commit the flow changed in two places:
``block_registers`` reads a partition's register count and insertion in one
proc (commit ``488a310``, same figures on the same report), and the ECO's
setup repair handles RSZ-0074 (commit ``43e0838``, not triggered in this run).
The bench gained the sections of record *Bench sections for the last mutant
survivors* (commit ``737bfc7``), and ``make integration-figures`` was added
(commit ``b475824``).

CI (``.ci/run`` in a fresh clone of ``43e0838``, empty ``HOME``) passed in
562 s.
