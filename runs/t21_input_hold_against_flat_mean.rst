Hold from the data inputs against the mean that flat timing counts from
=======================================================================

The top laid out again for the table distributor (record *Table commands over
both resets, and nested clock leaves at the top*, run relAC) met both sign-off
runs, but flat timing missed hold at FF by 1.3 ps from ``depth_sample_valid``
into ``u_quality_engine.u_depth.dropping_reg``, in both modes. This record
traces the cause, gives the mend in the top's ECO and the new layout that it
made. Every run was made on one machine with 15 cores.

Runs
----

- **relAC**: ``make signoff`` of ``88d9af9`` (record *Table commands over both
  resets, and nested clock leaves at the top*), the layout before the mend.
- Sessions on relAC's databases, none of them committed: flat timing at FF and
  SS read for the mean clock arrivals and the paths from every input; each ECO
  pass's database read for the masters of the hold buffers on
  ``depth_sample_valid``; the new ``eco_repair_port_hold`` and the clock
  uncertainty set-up of the new ``eco_repair_hold`` run, without writing, on
  the input databases of passes 7 and 2 with their own extractions.
- **relAD**: ``make signoff`` of ``9187c84`` in a copy of relAC's build. The
  top ran again from synthesis, because ``flow/ecmp_top/setup.tcl``, an input
  of each of its stages, changed in its comments. Its synthesized netlist, its
  placed, clock tree and routed databases and its first ECO pass came out
  byte-equal to relAC's. The partition's ECO stage ran again
  (``flow/lib/eco.tcl`` is one of its inputs); its final database, netlist and
  views came out byte-equal to relAC's.
- **relAE**: ``make signoff`` of ``76832c9`` in a copy of relAD's build. Its
  ECO differs from ``9187c84`` in two log lines of the port hold pass (the pin
  named for an endpoint that needs no buffer, and the count of paths
  delayed). Both ECO stages ran again, and their databases came out
  byte-equal to relAD's, so the later stages did not run again. Of the 624
  database, netlist, extraction, GDS, DEF, Liberty and LEF files in the two
  builds, only the sign-off's generated mutant models differ (SPEF and GDS
  dates set aside). Both sign-off runs gave SIGNOFF PASS (29 and 30 checks),
  and the project checks gave relAD's figures below, flat setup at SS failing
  as in relAD.

Cause
-----

The top's port budgets count from the register nearest the mean clock arrival
of the top's own registers: the partitions are hardened blocks there, and
blocks are no registers of the mean. Flat timing reads the same constraints on
the flat netlist, where the mean takes in the 9,184 registers of the four
partitions. In relAC's final layout at FF, flat timing's mean was 291.0 ps;
the top's own registers averaged 313.0 ps and the partitions' 277.6 to
291.3 ps. Every path from an input therefore starts about 22 ps earlier in
flat timing than in the top's sign-off, and its hold slack is that much less.
(The 270.6 ps that record *Table commands over both resets, and nested clock
leaves at the top* gives as the flat mean is the early arrival of flat
timing's reference register, ``u_partition0/u_quality_vector.band[124]_reg``,
and 338.5 ps the late arrival at ``dropping_reg``.)

The ECO's hold passes repaired the registers that capture a data input to a
fixed 25 ps against the top's own mean, 15 ps over the own margin of 10 ps.
The ECO's own estimate of the gap, from the partitions' clock pins and their
mean insertion, was 19.7 ps at FF, so 25 ps left about 5 ps in flat timing at
best. The passes at SS then took hold from the input path again. The two
hold buffers on ``depth_sample_valid``, read from each pass's database:

========================= ====================== ======================
Database                  ``hold7319``           ``hold7705``
========================= ====================== ======================
``4_cts`` to ECO pass 2   ``HB4xp67_ASAP7_75t_R`` (none)
ECO pass 3 (setup, SS)    ``BUFx4_ASAP7_75t_SL`` (none)
ECO pass 4 (hold, FF)     ``BUFx4_ASAP7_75t_SL`` ``HB4xp67_ASAP7_75t_R``
ECO pass 5 (SS) to final  ``BUFx4_ASAP7_75t_SL`` ``BUFx4_ASAP7_75t_SL``
========================= ====================== ======================

Both SS passes run ``repair_design`` with a slew margin and setup repair, and
either may have sized the buffers; which of the two did was not read. The
last FF pass delayed only the control inputs ``core_rst_n``, ``cfg_phase`` and
``scan_in``, so nothing restored the data input's hold.

Mend
----

``flow/lib/eco.tcl``:

- ``eco_flat_mean_offset`` gives the gap between the top's own mean and the
  mean of every register at a corner. It was part of ``eco_repair_port_hold``
  before, which used it for the control inputs alone.
- ``eco_repair_hold`` repairs the registers that capture a data input to
  ``eco_input_hold_target``: the larger of the margin (25 ps) against the
  top's own mean and the own margin (10 ps) against the mean of every
  register, 29.9 ps in relAD's first FF pass. The raised hold uncertainty at
  those registers' clock pins is 27.9 ps, against 23.0 ps before. Paths into
  the partitions keep their 25 ps.
- The last FF pass delays the data inputs' paths to the same target after the
  control inputs. Where a gate with several inputs drives the register, the
  delay cell goes on the gate's input pin that the path enters by: the sample
  inputs' registers capture through a gate whose select is the sample's
  valid, and the valid has the least setup slack at SS. Behind a buffer or an
  inverter it goes on the register's pin, as before.

On relAC's pass 7 database the new pass found 28 data input paths under the
target and delayed 27 of them by one buffer each (the 28th met it after an
earlier one's buffer), and delayed the control inputs as relAC's pass 7 had. In relAD
the FF passes took most of the work: 125 registers were raised in pass 2 (91
in relAC), and the last pass delayed one data input path,
``depth_sample_valid`` into ``dropping_reg``, by one ``BUFx2_ASAP7_75t_R`` on
the gate pin ``_25925_/B`` (37.2 ps against the own mean in the pass).

Results
-------

Both sign-off runs of relAD gave SIGNOFF PASS (29 and 30 checks), and every
project check passed but flat setup at SS::

   flat_timing: func ss: setup WNS -2.7 ps, TNS -4.0 ps, hold WNS 17.6 ps, across partition edges setup -2.7 ps, hold 17.6 ps
   flat_timing: func ff: setup WNS 146.4 ps, TNS 0.0 ps, hold WNS 2.9 ps, across partition edges setup 146.4 ps, hold 2.9 ps
   flat_timing: shift ss: setup WNS 4722.1 ps, TNS 0.0 ps, hold WNS 17.6 ps, across partition edges setup 7508.9 ps, hold 17.6 ps
   flat_timing: shift ff: setup WNS 4822.9 ps, TNS 0.0 ps, hold WNS 2.9 ps, across partition edges setup 7662.1 ps, hold 2.9 ps

``make check-flat-timing`` failed at FF on relAC (-1.3 ps, both modes) and
passes at FF on relAD. The worst flat hold at FF is now ``scan_in[15]`` into
``u_partition3/recent_valid[0]_reg/SI`` (+2.9 ps; +2.4 ps in relAC), a control
input into a partition, which this mend does not touch. Over the top's own
registers, the least flat hold from a data input at FF is +9.4 ps
(``depth_sample_value[10]`` into ``u_quality_engine.u_depth.value[10]_reg``),
and ``depth_sample_valid`` into ``dropping_reg`` reads +11.6 ps.

========================================== ================ ================
Top figure                                 relAC            relAD
========================================== ================ ================
Sign-off verdict                           PASS             PASS
Power (mW), goal at most 166.21            165.94           165.94
Cell area (um2)                            2,520.2          2,526.5
Placed cells                               18,833           18,896
Setup / hold at sign-off (ps)              +16.2 / +10.1    +16.2 / +10.1
Hold buffers (tree + route + ECO)          92 + 7 + 132     92 + 7 + 195
Skew at SS, every pin / own (ps)           62.7 / 40.8      63.0 / 40.7
Port skew (ps)                             24.4             24.4
Static IR drop on VSS (%)                  1.79             1.79
Least setup at SS from a sample input (ps) +25.6            +18.6
Flat setup at SS / hold at FF (ps)         -1.8 / -1.3      -2.7 / +2.9
========================================== ================ ================

The partition's figures are those of relAC: setup +22.4 ps and hold +10.0 ps
at sign-off, 369 hold buffers, 2,155.7 um2, 38.34 mW. The mean clock arrivals
at FF from ``make check-clocks`` on relAD: 313.0 ps over the top's 2,351
registers and macros, 285.7 ps over the partitions' 9,184 registers, 291.2 ps
over all; the ECO estimated 293.0 ps for all, 2 ps late, which the own margin
covers.

The sample inputs' least setup slack at SS in the top's sign-off fell from
+25.6 ps (``load_sample_value[4]``) to +18.6 ps (``load_sample_value[9]`` into
``u_quality_engine.u_load.value[9]_reg``), since their hold is now repaired
about 5 ps further at FF. ``signoff run --record`` at both levels on relAD's
build wrote ``runs/signoff.csv`` (SIGNOFF PASS, 28 and 29 checks, the record
check left out as it writes).

Not done
--------

- The flat setup miss at SS is the reset path ``core_reset_n_reg/QN`` into
  ``u_partition3/u_result_fifo.stored[1]_reg/D`` of record *Flat setup margin
  and the top's own skew*. It reads -2.7 ps on relAD against -1.8 ps on relAC
  and stays a project row in ``signoff/pending``. No ECO was made for it.
- The gap of about 22 ps between the two means stands: the top's own
  registers are clocked later on average than the partitions'. The mend
  repairs hold against it; it does not close it. Every input path's setup at
  SS in the top's sign-off and hold at FF in flat timing share a window that
  is that much narrower.
- The last pass times FF alone, so it cannot see what its buffers cost at SS.
- The gap is measured on ``core_clk`` and applied to the registers of
  ``cfg_clk`` that capture an AXI4-Lite input as well. Their flat hold was not
  read on its own.
- ``signoff run --release`` and ``make handoff`` were not run on relAD or
  relAE.
