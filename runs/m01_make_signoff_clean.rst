make signoff from a clean checkout
==================================

``make signoff`` was run in a fresh clone of the repository with an empty
``build/`` and an empty ``HOME``. It rebuilds both levels from synthesis to
GDS, writes the partition's views, runs the sign-off command on each level and
then the project's checks on the final layouts.

Three earlier attempts in this round ended early and led to fixes:

.. code-block:: text

   46ac158  partition ECO: 72 routing violations left, after DRT-1231   -> full reroute fallback, tree without its spacing rule
   c828798  top global route: SIGFPE in insert_buffer's legalization     -> one detailed placement before the resizer inserts
   e03d071  top global route: EST-0104 after netlist edits               -> (same fix)

The run recorded here started from a clean checkout of ``e03d071`` at 02:56.
Three later commits were pulled into that checkout while it ran, each before
the stage that reads the files it changes: ``9df8362`` (the top's global-route
hook), ``a4441d0`` (net renaming in the final stage) and ``111003d`` (the flat
timing and clock scripts). The partition's stages had finished before any of
them and read none of those files.

.. code-block:: text

   flow: 6_final (ss ff): setup WNS 9.3 ps, TNS 0.0 ps, hold WNS 5.5 ps        (partition)
   flow: 6_final (ss): setup WNS -18.2 ps, TNS -121.0 ps, hold WNS 13.4 ps     (top)
   SIGNOFF PASS ecmp_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Both levels came out identical to the working checkout's builds, stage by
stage (same figures at every stage), so the working checkout's sign-off
records stand for this run too.

The top's run in the clean build gave the same items as the working
checkout's, with the pending rows of that commit:

.. code-block:: text

   SIGNOFF FAIL ecmp_top (not signed off): 22 passed; failed: structure, slack, clocks, levels; open: power, ir, electrical, record

``structure``, ``levels`` and two ``slack`` items failed only on pending rows
that no longer fail, which were removed after this run.

The project's checks then ran on the clean build's final layouts, with the
same results as in the working checkout:

.. code-block:: text

   scan_shift: PASS ecmp_partition, 4 chains
   scan_shift: PASS ecmp_top, 20 chains
   flat_timing: func ss: setup WNS -43.3 ps, TNS -528.8 ps, hold WNS 8.5 ps
   flat_timing: func ff: setup WNS 122.7 ps, TNS 0.0 ps, hold WNS -1.5 ps
   flat_timing: shift ss: setup WNS 4946.2 ps, TNS 0.0 ps, hold WNS -346.7 ps
   flat_timing: shift ff: setup WNS 4940.8 ps, TNS 0.0 ps, hold WNS -243.2 ps
   clock_report: PASS ecmp_partition ss, ff; PASS ecmp_top ss, ff
   check_floorplan: PASS ecmp_partition, 0 failures; PASS ecmp_top, 0 failures
   real 103m35.720s

``make signoff`` exited non-zero, as it must while the top's sign-off and flat
timing fail. It took 104 minutes on 4 to 8 threads, beside other runs on the
same machine.

Runs on the new outlines
------------------------

Two runs of ``make signoff`` were started from clean checkouts in the round
recorded in *Top: partition pin slew, port registers, M8/M9 grid and routed
leaves*, each with an empty ``HOME``. Neither reached the sign-off step.

.. list-table::
   :header-rows: 1

   * - Commit
     - Reached
     - Why it was stopped
   * - ``68ab94f``
     - partition final (setup +9.1 ps, hold +10.0 ps on the flow's own
       extraction), top ECO pass 1 (top global route -20.1 ps)
     - later commits changed the top's ECO after the working build showed
       setup -3.8 ps and hold misses at sign-off
   * - ``c6b20ea``
     - partition final (setup +8.4 ps, hold +5.6 ps), top global route with
       setup -69.9 ps on the ``hit_*`` inputs
     - the stages read the port budgets' reference register on bare wires
       (fixed in ``d3af557``), and the run could not have ended inside the
       session

The partition's scripts differ between the two commits only in the ECO's
placement estimate (commit ``a5b9d75``), and the two partitions came out
within 1 ps of setup and 5 ps of hold of each other. No clean-checkout run of
the current commit has finished.

Runs of the ECO route and partition clock changes
-------------------------------------------------

Three more runs started from clean checkouts, each in a folder of its own
with an empty ``HOME``, beside runs of the working build:

.. list-table::
   :header-rows: 1

   * - Commit
     - Reached
     - How it ended
   * - ``73b38cc``
     - partition SIGNOFF PASS (29 passed, setup +1.2 ps, hold +7.4 ps,
       17,360 cells); top through its five ECO passes and final stage (setup
       -0.5 ps on the flow's own extraction)
     - stopped in the top's sign-off after 2 h 20 min, when its checkout was
       removed by the set-up of the next run in the same folder
   * - ``a89761c``
     - partition final stage (setup +6.8 ps, hold +9.9 ps); top ECO pass 4
       (setup -24.3 ps before the pass)
     - the kernel's out-of-memory killer ended the pass's detailed route,
       with three other flows on the machine (47 GB)
   * - ``368ef5a``
     - the end: SIGNOFF PASS at both levels and every project check passed
     - see below

The partition's sign-off figures of ``73b38cc`` are within the record's
tolerances of those in ``runs/signoff.csv``. In ``a89761c``'s top the ECO's
first pass found three partitions 18 to 46 ps after the top's registers
(``u_partition3`` 5.5 ps before them), where its global route step had put
them between -9.9 and +18.6 ps. Only ``u_partition3`` had delay buffers to
take out.

The signed-off run
------------------

The run of commit ``368ef5a`` started at 21:31 from a clean checkout in a
folder of its own, with an empty ``HOME``, and ended at 23:38 (2 h 7 min)
with exit status 0. Nothing was pulled into it. Its partition reached GDS at
21:55, its top at 23:13 (five ECO passes), and the two sign-off runs and the
project checks took the last 25 minutes, beside other runs on the machine. Twice an ECO route
stopped on DRT-1231 and routed clean in a new session (the partition's
``s6_band[0]_reg/SE`` and the top's ``u_quality_engine.u_depth.band[465]_reg/SE``).
The first top ECO pass balanced the partitions to the mean of all registers::

   clock: mean of 457.5 ps at ss over the level's registers, 481.2 ps with those of its blocks
   clock: u_partition0 registers +11.0 ps from the mean of 481.2 ps at ss, 0 delay buffers added, 0 removed
   clock: u_partition1 registers +1.2 ps from the mean of 481.2 ps at ss, 0 delay buffers added, 0 removed
   clock: u_partition2 registers -10.1 ps from the mean of 481.2 ps at ss, 0 delay buffers added, 0 removed
   clock: u_partition3 registers +4.0 ps from the mean of 481.2 ps at ss, 0 delay buffers added, 1 removed

The FF hold pass left SS setup at -50.3 ps (three hold buffers on
``load_sample_valid``), the SS setup pass at -29.8 ps, and the last pass
closed it to +17.0 ps on the flow's own extraction. The tool's lines::

   SIGNOFF PASS ecmp_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ecmp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   scan_shift: PASS ecmp_partition, 4 chains
   scan_shift: PASS ecmp_top, 20 chains
   flat_timing: func ss: setup WNS 3.6 ps, TNS 0.0 ps, hold WNS 21.7 ps, across partition edges setup 3.6 ps, hold 21.7 ps
   flat_timing: func ff: setup WNS 132.3 ps, TNS 0.0 ps, hold WNS 3.9 ps, across partition edges setup 132.3 ps, hold 5.9 ps
   flat_timing: shift ss: setup WNS 4745.2 ps, TNS 0.0 ps, hold WNS 21.7 ps, across partition edges setup 7505.3 ps, hold 21.7 ps
   flat_timing: shift ff: setup WNS 4838.4 ps, TNS 0.0 ps, hold WNS 3.9 ps, across partition edges setup 7686.1 ps, hold 5.9 ps
   clock_report: PASS ecmp_top ss, within 50.0 ps
   check_floorplan: PASS ecmp_top, 0 failures

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ecmp_partition``
     - ``ecmp_top``
   * - Setup at SS / hold (worst corner)
     - +8.3 / +7.3 ps
     - +17.0 / +18.4 ps
   * - Port skew / clock slew at TT
     - 24.6 / 42.0 ps
     - 34.4 / 36.0 ps
   * - IR drop VDD / VSS
     - 0.322 / 0.210 %
     - 1.50 / 1.79 %
   * - Power (estimate, workload at TT)
     - 38.5 mW
     - 166.2 mW
   * - Placed cells / cell area
     - 17,336 / 2,289.4 um2
     - 21,359 / 2,715.5 um2

Every figure of both runs is within the tolerances of ``runs/signoff.csv``
(the ``record`` check passed at both levels). The clock report of the top puts
the partitions' registers 4.4 ps after the top's own at SS (464.7 against
460.3 ps) and 20.2 ps before them at FF (295.2 against 315.4 ps). Flat
timing passed with little margin (+3.6 ps of setup at SS, +3.9 ps of hold at
FF). ``make handoff`` was not run on this build.

Afterwards the checkout was moved to commit ``be34013`` (records only, and an
empty pending list), and ``signoff run NAME.toml --release`` was run on the
same build at each level, each into its own folder::

   SIGNOFF PASS ecmp_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ecmp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The build's flow scripts are those of ``368ef5a``, and ``be34013`` differs
from them only in the ECO's marker report path (commit ``d3b31af``). A second
clean-checkout ``make signoff`` of the release commit, which release 1.0 also
needs, was not run.
