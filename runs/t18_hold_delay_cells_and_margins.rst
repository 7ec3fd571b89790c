Hold delay cells, hold margins by path class, and the top's skew
=================================================================

Release 1.1 (run relT) missed three of its targets: 754 hold buffers a
partition against 400, 2,199 at the top against 600, and the top's clock skew
(86.5 ps over every clock pin against 80, and over the top's own against 50).
This record gives the flow changes that followed, the runs that judged them,
and an attempt on the top's skew that was stopped. All runs were made on one
machine with 15 cores, each build a fresh clone with an empty ``HOME``.

Runs
----

- **relV**: ``make signoff`` of commit ``dc78b41`` (release 1.1's flow) on this
  machine, as a baseline, 8,792 s. The partition came out as in relT (754 hold
  buffers, +14.2 / +7.7 ps, 2,173.2 um2, 38.36 mW); the top differed slightly
  from relT (2,198 hold buffers, +15.9 / +25.0 ps, 2,630.4 um2, 165.68 mW,
  20,455 placed cells; flat timing +8.9 ps of setup at SS and +7.7 ps of hold
  at FF; skew 86.3 ps over every clock pin and 85.1 ps over the top's own). The
  sign-off runs of relV read no locked files (``lock`` not applicable), since
  its clone had no locked files beside it.
- **exp hb**: the partition's clock tree stage to its final stage on relV's
  ``3_place.odb``, with the change below (commit ``39f72d5``'s flow).
- **relW**: ``make signoff`` of commit ``e517123``, which holds the delay
  cells and the first form of the margins by class.
- **hold2**: the top's ECO and final stages of commit ``54997c7`` on relW's
  routed top (``5_2_route.odb``), with relW's partition. The change of that
  commit is inside the ECO stage alone.

Hold repair with the kit's delay cells
--------------------------------------

The platform bars every ``*xp*`` cell, the kit's delay cells ``HB1xp67`` to
``HB4xp67`` among them, so the resizer repaired every hold miss with
``BUFx2_ASAP7_75t_R``. Read from the kit's RVT Liberty with OpenSTA, with a
15 ps input edge and a 1 fF load:

======== ========= ========= ==========
cell     FF (ps)   SS (ps)   area (um2)
======== ========= ========= ==========
BUFx2    15.0      26.5      0.0729
HB1xp67  17.3      32.9      0.0583
HB2xp67  24.7      47.2      0.0729
HB3xp67  32.5      63.0      0.0875
HB4xp67  41.0      80.3      0.1021
======== ========= ========= ==========

The resizer picks the buffer with the most hold delay for its area, which is
``HB4xp67``: 2.7 times ``BUFx2``'s delay at FF for 1.4 times its area.
``repair_hold`` (``flow/lib/backend.tcl``) frees the four delay cells for one
hold repair, then repairs again with them barred, so that ``BUFx2`` serves
where a delay cell would break setup. No other repair uses them. On relV's
placed partition (exp hb) the clock tree stage put in 270 hold cells where
relV put in 596 (setup +3.0 ps against +3.8 ps at that stage), and the
partition ended with 369 (272 at the clock tree, 9 at global route, 88 in the
ECO). relW's partition was byte-equal to exp hb at the clock tree and final
stages.

Hold margins by path class at the top
-------------------------------------

The top's ECO repaired hold to 25 ps on every path. The reason beside that
setting was measured on paths from the inputs and into the partitions (flat
timing reads them 5 to 9 ps worse than the top's sign-off). In relT's first FF
pass, 1,337 of the 1,789 endpoints under that margin were scan hops inside one
leaf, which flat timing reads as the top's sign-off does.

``eco_repair_hold`` (``flow/lib/eco.tcl``) now repairs to the top's own margin
of 10 ps (``eco_own_hold_margin``), and for the classes that need 25 ps raises
the hold uncertainty at their capture clock pins by the difference for the
repair alone: first the four partitions' clock pins (commit ``e517123``), then
also the clock pins of the top's registers that capture a data input (commit
``54997c7``). It measures the constraints' uncertainty on the worst path into a
partition (8.0 ps), sets 23.0 ps, checks that the slack of that path moved by
the 15 ps difference, and stops otherwise. The first form freed the paths found
before the change and crashed (segmentation fault) on relV's routed top; it
now takes the path's ends first. The crash, in a session of the ECO's hold repair without the
repair on relV's ``5_2_route.odb`` at FF (run row
``t18_eco_repair_hold_freed_paths``)::

   Signal 11 received
    2# sta::PathExpanded::expand(sta::Path const*, bool)
    4# sta::Properties::getProperty(sta::PathEnd*, ...)


On relW's routed top at FF, on estimates, 186 endpoints fell under the two
margins of ``e517123`` and 1,895 under 25 ps for every path; with the input
registers of ``54997c7`` (96 registers), 281 against 1,873.

In relW the top's hold buffers were 141 at the clock tree stage (69 at SS, 72
at FF), none at global route, and 76 in the ECO's seven passes (66 in the first
FF pass): 217 in all. Its sign-off passed every check but ``record`` (its cell
area of 2,493.4 um2 was more than 2 % under the recorded 2,631.5 um2), with
+16.0 ps of setup and +8.6 ps of hold. Flat timing failed at FF: the paths from
the load and depth sample inputs into the quality engine read -2.5 ps
(``load_sample_value[0]`` to ``u_quality_engine.u_load.value[0]_reg``), since
flat timing counts the inputs' budgets from the mean of every register, the
partitions' included (278.3 ps there), and the ECO had repaired them to the
top's own 10 ps. Commit ``54997c7`` gives those registers 25 ps (above).

In hold2, the first FF pass found 208 endpoints under the margins (8 into
the partitions, 108 registers capturing a data input raised to 25 ps) and the
top ended with 322 hold buffers (141 at the clock tree stage, 181 in the ECO).
Flat hold at FF became +6.5 ps (``hit_length[46]`` into
``u_partition3/h_length[4]_reg``) and both flat hold checks passed. Its
sign-off, run with ``--record`` (figures written, not compared), gave
``SIGNOFF PASS ecmp_top: 29 passed`` with +15.7 ps of setup, +8.6 ps of hold,
2,504.1 um2 of cells, 165.62 mW and 18,605 placed cells; the project checks
were run by hand as ``make signoff`` runs them (scan shift, flat timing,
clocks, hold buffers, layout), since ``make`` would have rebuilt the partition's
ECO stage, whose inputs changed. Scan shift, the layout checks and both
hold-buffer checks passed; flat setup at SS and the top's skew failed. The tools' lines::

   SIGNOFF PASS ecmp_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   flat_timing: func ss: setup WNS -0.1 ps, TNS -0.1 ps, hold WNS 23.7 ps, across partition edges setup -0.1 ps, hold 36.2 ps
   flat_timing: FAIL func ss
   flat_timing: func ff: setup WNS 143.7 ps, TNS 0.0 ps, hold WNS 6.5 ps, across partition edges setup 143.7 ps, hold 6.5 ps
   clock_report: FAIL registers and macros skew 103.9 ps is above the 80.0 ps ceiling at ss
   clock_report: FAIL top registers and macros skew 103.9 ps is above the 50.0 ps ceiling at ss
   hold_buffers: ecmp_partition: PASS 369 hold buffers, within the target of 400
   hold_buffers: ecmp_top: PASS 322 hold buffers, within the target of 600

``runs/signoff.csv`` takes the partition's figures from a ``--record`` run on
relW (``SIGNOFF PASS ecmp_partition: 28 passed``, record not applicable) and
the top's from hold2. The partition's ECO and final stages of ``54997c7``,
run again on relW's routed partition, were byte-equal to relW's.

Flat setup at SS
~~~~~~~~~~~~~~~~

relW's flat timing read +0.0 ps of setup at SS, and hold2's -0.1 ps (the
check fails there), on ``hit_hash_b[72]`` into ``u_partition2/h_hash_b[8]_reg``. The partition's hold repair put an
``HB4xp67`` (127.5 ps at SS there) on that input, and the resizer lets a hold
cell use setup slack down to its setup margin, which the flow leaves at 0. The
partition's own sign-off read +9.7 ps of setup, since its input budget counts
from the partition's registers. The release's target of at least +5 ps of flat
setup is missed in both runs. A setup margin for the hold
repair of the partition was not tried in this session: it changes the
partition from its clock tree stage on and so the whole top.

The top's clock skew
--------------------

``scripts/clock_spread.tcl`` (a diagnostic; it judges nothing) lists the
earliest and latest clock pins of a level and the drivers whose pins sit more
than 20 ps from the mean. On relV's final top at SS, the top's own 2,349 clock
pins spread from 389.3 to 474.4 ps (mean 432.3 ps, skew 85.1 ps). The early
end is 22 leaves at 389 to 413 ps, the quality engine's depth bands
(``clkbuf_leaf_100`` to ``103``), ``load_threshold`` (``leaf_83``) and the
leaves behind ``net7280`` (``leaf_57`` to ``70``). The late end is the
``cfg_clk`` leaves behind the divider gate (463 to 474 ps), the quality
engine's SRAM gate (472.5 ps) and plain leaves at 454 to 466 ps.

The ECO's first pass delays each leaf more than 25 ps before the mean by a
``BUFx2`` in front of it. Read on the extraction of relV's ECO passes (an
extraction and a reading of each database in a session of its own):

- in front of a leaf, the buffer takes the leaf's input load off the trunk net,
  whose wires are then routed again. ``leaf_57`` came out 5.0 ps later (394.3
  to 399.3 ps) for a buffer that the session had counted about 22 ps, and the
  other leaves behind ``net7280``, delayed alike, moved as little;
- once a net has changed, the session times it on estimates. ``leaf_103`` sat
  at 398.5 ps on the extraction, but its trunk net ``net7276`` was changed by
  the buffer of its sibling ``leaf_1`` first, and the session then read it
  above the window and left it; routed, it came out 9 ps earlier (389.5 ps),
  the earliest pin of the top.

In relW the routed top's own pins spread from 410.1 to 513.6 ps before the
ECO. The latest is the clock pin of the quality engine's SRAM
``u_quality_engine.u_load.u_state.u_macro``, 34.3 ps after the latest register
(479.3 ps), behind its clock gate; the clock tree stage hangs that gate on a
register net by estimate. relW's final top read 103.7 ps of skew over every
clock pin and over the top's own, both above their targets, with the SRAM pin
at 516.9 ps.

An attempt, kept on the branch ``attempt/leaf-floor`` and not on ``main``:
the first ECO pass measures every leaf on the extraction before it changes
anything, sets a floor at the latest own register less 25 ps (454.3 ps in
relW), and delays each leaf more than 15 ps below the floor by copies of its
own buffer behind it, so that the trunk above keeps its wires and loads. It
delayed 39 of 126 leaves by 45 copies in relW's first ECO pass (about 24 ps a
copy, read in the session), whose route ended without violations. Read on the
extraction of that pass's routed database (commit ``19b858a`` of the branch),
the top's own registers spread from 439.6 to 478.4 ps (38.8 ps, against 410.1
to 479.3 ps before the pass), with the cfg_clk leaves at the late end; with the
SRAM's clock pin at 517.1 ps, the own clock pins spread 77.5 ps. The run was
stopped in its fourth pass to free the machine for the margin fix above, so its
final layout, flat timing and sign-off were not made. Its first form, with the floor at the latest
own clock pin including the SRAM (488.6 ps), put two or three copies on
nearly every leaf and was stopped in the first pass. Hanging the SRAM's gate on
an earlier register net on the routed database moved that pin to 440.5 ps in
the session, but the next resizer command stopped on EST-0104 (inconsistent
parasitics state), with the gate's input reconnected either through odb or
through OpenSTA's ``disconnect_pin`` and ``connect_pin``. In that probe on relW's
``5_2_route.odb`` with its extraction (run row
``t18_sram_gate_hang_est0104``), the SRAM pin read 513.6 ps before and 440.5 ps
after the reconnection, then ``insert_buffer`` stopped::

   [ERROR EST-0104] inconsistent parasitics state
 A reconnection in
an ECO pass of its own, routed and extracted before the next pass reads it, was
not tried. With the registers at 38.8 ps, the SRAM pin is what keeps the top's
own skew above 50 ps.

Not run
-------

No second build of ``e517123`` or ``54997c7`` was made, so repeatability of
these commits was not compared. ``scripts/hold_causes.sh`` was not run on relW.
The integration notes' figures were not made again. The routed layout
pictures were drawn again from relW's partition and hold2's top; the placed
ones are still relT's.
