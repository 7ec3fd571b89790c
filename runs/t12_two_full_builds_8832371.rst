Two full builds of 8832371, and the top's clock slew
====================================================

Commit ``8832371`` holds the repeatable mirroring of commit ``03fd40b``
(record *Repeatable mirroring: two equal builds of the partition*), whose top
had never been built. It was built twice on one machine, each from a clean
clone with an empty ``HOME`` and the locked files beside the checkout, at the
pinned thread counts (run A and run B):

- run A: ``make signoff``, 19:53 to 23:51;
- run B: ``make route-ecmp_top`` beside run A (19:53 to 21:15), then
  ``make signoff`` from 21:58, so that the two top ECOs, of about 14 GB each,
  did not start together. Run B's sign-off step was not waited for; its stage
  outputs were compared.

The two runs share the machine, so their times are not those of a run alone.

Where the builds part
---------------------

They do not. Both levels came out byte-equal at every stage:

::

   ecmp_partition: same 1_synth.v, 2_floorplan.odb, 3_1_global_place.odb, 3_place.odb,
                   4_cts.odb, 5_1_grt.odb, 5_2_route.odb, 5_3_eco.odb, 6_final.odb,
                   6_final.def, 6_final.v, and the four views (LEF, SS, FF and TT Liberty)
   ecmp_top:       same 1_synth.v, 2_floorplan.odb, 3_1_global_place.odb, 3_place.odb,
                   4_cts.odb, 5_1_grt.odb, 5_2_route.odb, the five ECO passes'
                   databases, 5_3_eco.odb, 6_final.odb, 6_final.def, 6_final.v
   DIFF 6_final.spef of both levels, only in its *DATE line

Neither run met DRT-1231 or took the ECO's new-session route. So the flow of
``8832371`` gives one result per commit on this machine. The spread between
builds that release 1.0 showed came from ``optimize_mirroring`` alone (record
*Two builds of the release commit on one machine*).

Machine or flow
---------------

Run A's partition gave the same figures as runs A2 and B2 of ``03fd40b`` on
the machine that the earlier session used (the partition's flow is the same in
both commits): 17,305 cells and 2,287.2 um2 after the ECO, +18.2 / +3.5 ps
before the ECO's repair and +16.2 / +9.9 ps of setup and hold on the flow's
extraction at ``6_final``. That machine has since been replaced, so its
databases could not be compared byte for byte. Within the figures' precision,
the other machine added no spread of its own: the spread that release 1.0
showed between two machines comes from the flow's use of a tool step that does
not repeat, and it is present between two builds on one machine too.

Sign-off of run A
-----------------

``make signoff`` ended with exit status 2::

   SIGNOFF PASS ecmp_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   FAIL  clocks       14 of 16 items passed, 523 s
           fail slew/func/TT: 64.367 ps (at most 60), u_quality_engine.u_load.value[8]_reg/CLK; 11 of 2347 pins over
           fail slew/shift/TT: 64.367 ps (at most 60), u_quality_engine.u_load.value[8]_reg/CLK; 11 of 2347 pins over
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF FAIL ecmp_top (not signed off): 29 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults
   scan_shift: PASS ecmp_partition, 4 chains
   scan_shift: PASS ecmp_top, 20 chains
   flat_timing: func ss: setup WNS 8.2 ps, TNS 0.0 ps, hold WNS 25.7 ps, across partition edges setup 8.2 ps, hold 27.4 ps
   flat_timing: func ff: setup WNS 150.1 ps, TNS 0.0 ps, hold WNS -7.6 ps, across partition edges setup 150.1 ps, hold 3.9 ps
   flat_timing: FAIL func ff
   flat_timing: shift ff: setup WNS 4857.3 ps, TNS 0.0 ps, hold WNS -7.6 ps, across partition edges setup 7673.7 ps, hold 3.9 ps
   flat_timing: FAIL shift ff
   clock_report: PASS ecmp_top ss, within 50.0 ps
   clock_report: PASS ecmp_top ff, within 50.0 ps
   check_floorplan: PASS ecmp_partition, 0 failures
   check_floorplan: PASS ecmp_top, 0 failures

The flat timing's shift mode at SS passed, and the clock report and the
floorplan check passed for the partition too. The figures of the two sign-off
runs, against release 1.0's run R3:

.. list-table::
   :header-rows: 1

   * - Figure
     - R3 (``43e0838``)
     - run A (``8832371``)
   * - Partition setup / hold
     - +7.3 / +9.4 ps
     - +15.2 / +9.9 ps
   * - Partition cells after the ECO, cell area
     - 17,349, 2,290.3 um2
     - 17,305, 2,287.2 um2
   * - Partition IR drop VDD / VSS
     - 0.323 / 0.212 %
     - 0.46 / 0.237 % (at most 0.5 %)
   * - Partition clock slew at TT, port skew at SS
     - 43.8, 24.5 ps
     - 34.4, 21.7 ps
   * - Top setup / hold
     - +3.8 / +17.3 ps
     - +17.7 / +15.7 ps
   * - Top cell area, wire length
     - 2,718.9 um2
     - 2,728.8 um2, 236,950 um
   * - Top clock slew at TT, port skew at SS
     - 44.8, 36.3 ps
     - **64.4 ps (over 60)**, 38.3 ps
   * - Flat: setup at SS / hold at FF
     - +0.7 / +3.4 ps
     - +8.2 / **-7.6 ps**
   * - Power, partition / top
     - 38.5 / 166.2 mW
     - 38.47 / 166.21 mW

The record check passed at both levels against ``runs/signoff.csv`` as it
stood. No ``--record`` run was made, since the top did not sign off.

The top's clock slew at TT
--------------------------

The eleven pins over 60 ps are quality engine port registers on two leaf nets,
``clknet_leaf_25_core_clk_regs`` (24 sinks, 64.4 ps at the farthest) and
``clknet_leaf_78_core_clk_regs`` (29 sinks, 63.1 ps), each driven by one
``BUFx8`` at an edge of its sinks' box. The tree builder clusters at most 20
sinks within 40 um (``cts_cluster_size``, ``cts_cluster_diameter``). The top's
clock tree stage then hangs each port register that sits more than 25 ps from
the port registers' mean on another leaf within 60 um whose arrival suits it
(``hang_on_nearby_net``). In run A it hung 17 registers on four leaves, 13 of
them on these two (``4_cts.log``), which stretched their sinks' boxes to 62.1
and 67.0 um of half-perimeter; the other two leaves reached 66.6 and 62.3 um
the same way. The
flow's own estimate cannot show the miss: with the clock wire model on M5, the
placement estimate at ``4_cts`` reads 20 ps at the same pins at TT. An STA of
run A's final database at TT with its own SPEF read 64.37 ps, as sign-off did,
and 58.5 ps with the two leaf buffers swapped to ``BUFx12f`` (57.0 ps with
``BUFx16f``); that swap was not taken, since it leaves the leaves as wide.

Commit ``217f670`` hangs a port register only on a leaf whose sinks' box,
with the register, stays within the cluster diameter. The clock tree stage of
that commit on run A's top placement (run C's first stage, equal to a trial
run of it) gave:

::

   widest register leaves, half-perimeter of the sinks' box, um (sinks)
   8832371:  leaf_78 67.0 (29), leaf_16 66.6 (23), leaf_88 62.3 (21), leaf_25 62.1 (24), leaf_92 54.7 (20)
   217f670:  leaf_92 54.7 (20), leaf_23 40.0 (6), leaf_25 39.6 (21), leaf_94 39.2 (20), leaf_60 38.9 (21)
   4_cts setup / hold at SS, estimated: +5.9 / +5.2 ps in both

The leaf of 54.7 um is one that the tree builder made itself; none of its pins
was above 55 ps at TT in run A's sign-off. Three port registers were hung on
leaves 31 to 34 ps from their wanted arrival, where run A had found 11 to
18 ps; the stage's next step delays each of them by one buffer, to within
5 ps of the port registers' mean.

Run C takes the top on from that stage with ``217f670`` on run A's partition
and top placement, and then runs the top's sign-off and the project checks.
What it gave by the time of this record is in the section below.

The flat hold miss at FF
------------------------

The worst hold path of the flat timing at FF is ``core_rst_n`` into
``core_reset_n_reg/D``, -7.6 ps: the port's launch is taken at 273.3 ps of
clock latency, and the register's clock arrives at 337.1 ps; the ECO's hold
buffer ``hold8433`` and the wire buffer ``wire1670`` give 65.9 ps of data
path. The top's own sign-off, which times the same port with the top's
constraints and the partition views, passed hold at +15.7 ps. Why the two
analyses take the port's clock so far apart on this path was not traced.
R3's flat hold at FF was +3.4 ps on another path.

Noted
-----

- The partition's IR drop on VDD rose from 0.323 % in R3 to 0.46 % (at most
  0.5 %), at ``clkbuf_leaf_0_core_clk``. Its cause was not read.
- The views' stamp hashes the partition's SPEF, whose ``*DATE`` line changes
  in every run, so the views are written again after every final stage, with
  equal content.

Run C
-----

Run C (from 23:27) took the top of ``217f670`` from the clock tree
stage on, on copies of run A's partition build and top placement: the
Makefile's content stamps found every earlier stage unchanged and rebuilt only
``4_cts`` and what follows. Its ``4_cts.odb`` equals the trial's. Its global
route had no overflow, its detailed route no violation, and its ECO was in its
second of five passes when this record was written, so its final figures, its
sign-off and the project checks on it are not given here.

The clock slew at TT was read early, on the database after the ECO's first
pass, which holds the tree and the leaf balancing, with that pass's own
extraction (``5_3_eco_p1_ff_before.spef``), by an STA at TT with the kit's TT
Liberty and the partition's TT view. The same reading on run A matches its
sign-off to within 1 ps, so it serves as an estimate:

::

   run A (8832371): 12 clock pins above 55 ps, worst u_load.value[8]_reg/CLK 63.6 ps  (sign-off: 64.4 ps)
   run C (217f670):  0 clock pins above 55 ps, worst u_depth.port[5]_reg/CLK 49.1 ps,
                     the quality SRAMs' clock pins 49.6 ps

This is an estimate before the hold and setup passes and the final stage, not a
sign-off figure. Only the first ECO pass has the clock check (the leaf
balancing); the later passes repair data paths, and their reroutes can change
the clock wires' neighbours and so their coupling.
