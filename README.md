# Eppingen-ECMP

Eppingen-ECMP is the ECMP and LAG member resolution unit of a 6.4 Tb/s leaf
switch. Each of the four 1.6 Tb/s ingress pipelines sends it a route or ACL hit
and gets back a next-hop index and an egress port, one resolution per cycle, at
1.0 GHz on ASAP7 with the SRAM release that withdraws the 256x128 shape. The
resolution partition `ecmp_partition` is hardened once and placed four times
under the top `ecmp_top`, which holds the AXI4-Lite register block, the table
distributor, the global timestamp and the port-quality engine.

![ecmp_top routed: four partitions in a row, the quality engine and its SRAMs in the west column](doc/images/ecmp_top_routed.png)

**Release 1.1 is commit `a51e636`.** It recovers power and area from the
hold buffers and clock trees of release 1.0.1 with the same RTL, constraints
and limits. A clean-checkout `make signoff` of commit `a455c9b`, whose flow,
constraints and RTL equal the release commit's, built both levels from RTL to
GDS with an empty `HOME` (run relT), and a second build beside it (relU) was
byte-equal to it at every stage. In relT's checkout moved to `a51e636`, which
holds the figures that `signoff run --record` wrote from that build, `make
handoff` wrote all 22 views and `make signoff` gave SIGNOFF PASS for
`ecmp_partition` (29 passed) and `ecmp_top` (30 passed) without rebuilding a
stage, and `signoff run --release` gave SIGNOFF PASS at each level (29 and 30
passed) (record *Release 1.1 builds*). CI passed on
`a51e636` in 574 s. `make signoff` still ends with exit status 2, because two
of the project's own checks hold release 1.1's targets that are not met: the
hold buffers of both levels and the top's clock skew (see *Open* below).

Release 1.0.1 (commit `aee2f2a`, run relR) is the previous release. Release 1.0
(commit `43e0838`) is superseded.

## Targets and results

Figures are from the release build of 1.1 (run relT, flow of commit
`a455c9b`) unless the last column names another run. The second build relU gave
byte-equal layouts and the same figures. Both levels are on the RTL of commit
`d8b9693`. The layout pictures in `doc/images` are drawn with `flow/image.py`:
the placed ones from relT's placed databases, the routed ones from the final
databases of `main` in runs relAC (partition) and relAD (top), see *After
release 1.1*.

| Target | Specification | Measured | Run record |
|---|---|---|---|
| Resolution latency, hit register to result register | at most 10 cycles | 8 cycles, worst over all bench runs, RTL and gate level | sign-off `bench`, `gatesim` |
| Throughput | 1 result per cycle per pipe | 1.0 (minimum over the four pipes) | sign-off `bench`, `+test=workload` |
| `core_clk` setup, partition | 1.0 GHz at SS | +14.2 ps, routed, extracted, 5 % OCV | partition sign-off |
| Hold, partition | at FF, 8 ps uncertainty | +7.7 ps | partition sign-off |
| `core_clk` setup, top | 1.0 GHz at SS | +16.5 ps | top sign-off |
| Hold, top | at FF, 8 ps uncertainty | +25.0 ps | top sign-off |
| Flat timing, top with four partitions | setup at SS, hold at FF, both modes | func: setup +8.8 ps at SS, hold +27.9 ps at SS and +7.7 ps at FF; shift: hold +27.9 ps at SS and +7.7 ps at FF | `make check-flat-timing` |
| Withdrawn `fakeram_256x128` | in no netlist | absent from the synthesized netlists of both levels and the library lists (`make check-netlist`, CI) and from both final netlists (`make check-final-netlists`, `make signoff`) | `make check-netlist`, `make check-final-netlists` |
| Macros | 10 per partition, 42 in all | 6 `fakeram_256x64` and 4 `fakeregfile_128x64` per partition, 2 `fakeram_256x64` and 4 partitions at the top, in the synthesized and final netlists | `make check-netlist`, `make check-final-netlists` |
| SLVT share | at most 32 % of cells at each level | 0.1 % (partition), 1.2 % (top), routed | `make check-layout` |
| Partition outline | about 1:1.1, 54 % starting utilization, at most 13,800 um2 | 111.24 x 123.12 um die (1:1.11), 13,696 um2, 54 % | *Partition outline at 1:1.1 with the regfiles as a column pair* |
| Top outline | about 3.5:1, channels at most 12 um, at most 79,000 um2 | 529.20 x 149.04 um die (3.55:1), 78,872 um2, 9.72 um channels | *Top outline from the die area goal, with fences by data flow* |
| Static IR drop, partition | 0.5 % | 0.277 % on VDD, 0.207 % on VSS, fed at its M6 pins | partition sign-off, record *Partition IR hot spot north of the member SRAM* |
| Static IR drop, top | 2.5 % | 1.49 % on VDD, 1.79 % on VSS, fed from 16 um bump pads on 40 um arrays | top sign-off |
| Clock slew at TT | 60 ps | 32.2 ps (partition), 43.1 ps (top) | both sign-off runs |
| Port skew | 50 ps | 15.1 ps (partition), 30.1 ps (top) | both sign-off runs |
| Power | workload at TT | 38.36 mW per partition, 165.69 mW in all at the top; the SRAM figures rest on the kit's typical-only Liberty and are estimates | both sign-off runs |
| Cells | about 94,000 in all as placed (21,000 a partition, 10,000 at the top) | 84,887 as placed with tree, repair and tie cells (16,107 a partition, 20,459 at the top); 69,887 as synthesized; 42 macros | both sign-off runs |
| Line and branch coverage | 90 % | 100 % and 100 % (partition), 99.4 % and 99.6 % (top) | sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 in control logic | 29 of 30 (partition), 28 of 30 (top); 14 of 20 (partition, at its bar) and 19 of 20 (top) in control logic | sign-off `mutants` |
| Hold buffers, all stages (release 1.1) | at most 400 a partition, 600 at the top | 754 a partition (596, 12 and 146 at the clock tree, global route and ECO stages, 2 of the 596 the scan enable's root delay), 2,199 at the top (320, 12 and 1,867): both missed | `make check-hold-buffers`, record *Release 1.1 builds* |
| Register skew with every macro clock pin (release 1.1) | partition at most 50 ps at SS and 30 ps at FF; top at most 80 ps at SS, the top's own at most 50 ps | partition 48.6 and 29.0 ps; top 86.5 ps, the top's own 86.5 ps: the top's two missed | `make check-clocks` |
| Power and cell area (release 1.1) | below release 1.0.1's at both levels | partition 38.36 mW and 2,173.2 um2 (38.47 and 2,287.2), top 165.69 mW and 2,631.5 um2 (166.22 and 2,729.7) | goals `power_mw` and `cell_area_um2` in both sign-off runs |

### Release 1.1 against release 1.0.1

Release 1.0.1's figures are from run relR, release 1.1's from run relT. Hold
buffers are counted at the end of each stage (the stages' cell reports, and
record *Hold endpoints and their causes, stage by stage* for relR). Skew and
insertion are from `make check-clocks`, registers with every macro clock pin,
midway between early and late arrival.

| Figure | Partition 1.0.1 | Partition 1.1 | Top 1.0.1 | Top 1.1 |
|---|---|---|---|---|
| Hold buffers at the clock tree stage | 1,687 | 596 | 376 (SS) | 320 (71 at SS, 248 at FF, 1 scan enable) |
| Hold buffers at global route | 29 | 12 | 102 | 12 |
| Hold buffers in the ECO | 89 | 146 | 2,637 (2,574 in the first FF pass) | 1,867 (1,854 in the first FF pass) |
| Hold buffers in all | 1,805 | 754 | 3,115 | 2,199 |
| Skew at SS / FF | 85.1 / 46.4 ps | 48.6 / 29.0 ps | 129.0 / 71.8 ps | 86.5 / 71.1 ps |
| The top's own registers, skew at SS | | | 84.5 ps | 86.5 ps |
| Mean insertion at SS / FF | 239.5 / 137.5 ps | 231.0 / 135.7 ps | 453.3 / 294.1 ps | 438.6 / 285.6 ps |
| Power | 38.47 mW | 38.36 mW | 166.22 mW | 165.69 mW |
| Cell area | 2,287.2 um2 | 2,173.2 um2 | 2,729.7 um2 | 2,631.5 um2 |
| Placed cells | 17,305 | 16,107 | 21,514 | 20,459 |
| Setup / hold at sign-off | +15.2 / +9.9 ps | +14.2 / +7.7 ps | +16.5 / +15.4 ps | +16.5 / +25.0 ps |
| Flat setup at SS / hold at FF | | | +8.1 / +4.9 ps | +8.8 / +7.7 ps |
| Static IR drop on VDD | 0.46 % | 0.277 % | 1.50 % | 1.49 % |
| Clock slew at TT | 34.4 ps | 32.2 ps | 55.4 ps | 43.1 ps |
| Port skew | 21.7 ps | 15.1 ps | 38.0 ps | 30.1 ps |

In all, 84,887 cells are placed in release 1.1 against 90,734 in release
1.0.1, further below the specification's estimate of about 94,000. The
difference is hold buffers and smaller clock trees. No cell was added to come
nearer the estimate and no function was cut. The sign-off's synthesized count
is 69,887 against 69,915 in release 1.0.1; the reason for that small
difference on the same RTL was not read.

The top is drawn at 3.55:1 rather than 3.5:1: at the die area goal, 3.5:1
leaves a north strip of 17.4 um over the partitions, and a narrower west
column crowds the quality engine's routing (see the top's record).

## After release 1.1

`main` is not a release. Its RTL differs from release 1.1 in the table
distributor, which keeps a table command through `cfg_rst_n` and `core_rst_n`
one after the other (record *Table commands over both resets, and nested clock
leaves at the top*), and the top was laid out again for it. Its top ECO
repairs hold from the data inputs into the top's registers to 25 ps against
the top's own mean clock arrival and to 10 ps against the mean of every
register, the partitions' included, which flat timing counts the port budgets
from, and its last FF pass restores that target where the SS passes took it
(record *Hold from the data inputs against the mean that flat timing counts
from*).

Run relAD, `make signoff` of commit `9187c84` in a copy of the build of run
relAC (only the stages whose inputs changed ran again), gave SIGNOFF PASS at
both levels (29 and 30 checks) and met every target of release 1.1 but flat
setup at SS, which misses by 2.7 ps on the reset path `core_reset_n_reg/QN`
into `u_partition3/u_result_fifo.stored[1]_reg/D`. That miss stands in
`signoff/pending`, so `make signoff` ends with exit status 2. Flat hold at FF
passes with +2.9 ps in both modes. `signoff run --record` at both levels on
relAD's build wrote `runs/signoff.csv` (SIGNOFF PASS, 28 and 29 checks, the
record check left out as it writes). Run relAE, `make signoff` of commit
`76832c9`, whose ECO differs from `9187c84` in two log lines of the port hold
pass, in a copy of relAD's build, ran both ECO stages again: their databases
came out byte-equal to relAD's, so no later stage ran again, both sign-off
runs passed again (29 and 30 checks), and the project checks gave the same
figures. `signoff run --release`
and `make handoff` were not run on relAD or relAE.

| Figure | Release 1.1 (relT) | `main` (relAD) |
|---|---|---|
| Hold buffers, partition (clock tree + global route + ECO) | 596 + 12 + 146 = 754 | 272 + 9 + 88 = 369 (target 400: met) |
| Hold buffers, top | 320 + 12 + 1,867 = 2,199 | 92 + 7 + 195 = 294 (target 600: met) |
| Partition setup / hold at sign-off | +14.2 / +7.7 ps | +22.4 / +10.0 ps |
| Partition cell area, power, placed cells | 2,173.2 um2, 38.36 mW, 16,107 | 2,155.7 um2, 38.34 mW, 15,720 |
| Top setup / hold at sign-off | +16.5 / +25.0 ps | +16.2 / +10.1 ps |
| Top cell area, power, placed cells | 2,631.5 um2, 165.69 mW, 20,459 | 2,526.5 um2, 165.94 mW, 18,896 |
| Flat setup at SS / hold at FF | +8.8 / +7.7 ps | -2.7 ps (misses) / +2.9 ps |
| Top skew at SS, every clock pin / the top's own | 86.5 / 86.5 ps | 63.0 / 40.7 ps (targets 80 / 50: met) |
| Partition skew at SS / FF | 48.6 / 29.0 ps | 48.8 / 28.5 ps |
| Static IR drop on VDD / VSS, partition; top | 0.277 / 0.207 %; 1.49 / 1.79 % | 0.276 / 0.207 %; 1.49 / 1.79 % |

The partition, which the top's mend does not touch, is byte-equal to relAC's
in its final database, netlist and views. The flat setup miss is a reset path
that the partition clears directly from its `core_rst_n` pin. The top's routed
picture in `doc/images` is drawn from relAD's final database, the partition's
from relAC's, which relAD's equals.

## Status

Closed: the specification and interface, the reference model, the RTL of
both levels, the self-checking testbench (all runs passing), the constraints
of both modes at both levels, and both levels' layouts, signed off in the
release build of 1.1 together with the project checks that `make signoff`
runs: scan shift through 4 and 20 chains, flat timing, the floorplan check and
the clock report's port register checks all pass. The checks of `make test`
(four-state reset, netlist, Vt, candidate counts) run in CI.

Release 1.1 changes the flow only (record *Hold buffers and clock trees fixed
at their causes*). The scan chains are stitched again after the clock tree in
the order of the tree, so that almost every hop runs inside one leaf. The scan
enable is delayed at the root of its net. The partition's SRAM clock gates
hang two levels above the leaves and its slow tree drivers are sized up. The
top repairs FF hold right after its clock tree in a session of its own. The
clock tree and global route stages repair hold with no margin beyond the
constraints' uncertainty. The partition grid keeps its via stacks on the
first rail over each SRAM, which removes the IR hot spot of release 1.0.1
(record *Partition IR hot spot north of the member SRAM*). Record *Hold
endpoints and their causes, stage by stage* classifies the hold endpoints of
release 1.0.1, and record *Release 1.1 builds* those of release 1.1
(`scripts/hold_causes.sh`).

The build is repeatable on this machine. The release builds relT and relU of
`a455c9b` were byte-equal at every stage of both levels, the top's seven ECO
passes included. Only the date inside each SPEF file, the date records of each
GDS file and the partition views' stamp, which hashes the SPEF, differ.

The history of releases 1.0 and 1.0.1 (the superseded release 1.0, mirroring
in name order, the ECO passes for clock slew and input hold, and DRT-1231 at a
worker edge) is in records *Release 1.0.1: the builds toward it*, *Two full
builds of 8832371, and the top's clock slew* and *DRT-1231 at its cause: a
wire end on a worker edge*.

Open:

- release 1.1 misses its hold-buffer and top skew targets (754 hold buffers a
  partition against 400, 2,199 at the top against 600; top skew 86.5 ps over
  every clock pin and over the top's own, against 80 and 50 ps). `main` meets
  all of them in run relAD (see *After release 1.1*), but is not a release;
- flat timing on `main` fails setup at SS by 2.7 ps (`core_reset_n_reg/QN`
  into `u_partition3`), against the release target of +5 ps, and passes hold
  at FF with +2.9 ps, under that target. The setup miss stands in
  `signoff/pending` as a project row. No ECO on the routed top was made for
  it. Release 1.1 passes flat timing with +8.8 / +7.7 ps, without the
  regfiles' derate that the flat run now applies;
- the top's own registers are clocked about 22 ps later at FF, on average,
  than the partitions' (313.0 against 285.7 ps in relAD). The ECO repairs the
  input paths' hold against that gap but does not close it, so each input
  path's setup at SS in the top's sign-off and hold at FF in flat timing share
  a window that much narrower. The gap is measured on `core_clk` and applied
  to the `cfg_clk` registers that capture an AXI4-Lite input too;
- `make signoff` of release 1.1 ends with exit status 2 because of its missed
  hold-buffer and skew targets, and on `main` because of flat setup at SS, with
  both sign-off runs passing in each;
- release 1.1 has the table distributor that loses a command met by
  `cfg_rst_n` and then `core_rst_n` (record *Table commands over both resets,
  and nested clock leaves at the top*); `main` has the mend;
- the interface rules on the AXI4-Lite access after a core reset, the delay
  of `hit_ready` by a held command, the quality engine's first sample and the
  band update window are not each checked by a bench assertion of their own,
  and no bench run checks that `GO` is refused while `BUSY` reads 1;
- the partition's IR drop is 0.277 % on VDD, now worst at the sized-up tree
  driver `clkbuf_2_1_0_core_clk_regs`. No check holds every rail to its via
  stacks, and the sign-off's design rule check of the new stacks ran on a
  sample of the die's windows only;
- in the first FF pass of the top's ECO, the incremental route stopped on
  `u_quality_engine.u_depth.band[4]_reg/D` (DRT-1231), a pin that the
  worker-edge step had not cleared, and the new-session route with that net
  cleared finished the pass. The worker-edge step looks at the edges of the
  router's first iteration only. When the new-session route is taken, it costs
  about five minutes a pass and 8 to 12 GB at the top;
- the input hold pass times FF alone, so it cannot see what its buffers cost
  at SS. The least setup slack at SS from a sample input is +18.6 ps in
  relAD;
- the ECO's setup repair could not read the wires of one net in the run of
  `1fcf91a` (RSZ-0074). The cause inside the resizer was not found;
- in release 1.1, flat timing passes with little margin: +8.8 ps of setup at SS
  (`result_ready[2]` into `u_partition2`) and +7.7 ps of hold at FF;
- duplicated code was left in the flow library, because it is an input of
  every stage of the release: `upsize_clock_drivers` repeats most of
  `eco_upsize_clock_drivers`, the two tree walks in `flow/lib/scan.tcl` gather
  their children alike, `eco_flat_mean_offset` repeats parts of
  `balance_block_clock_pins`, and `eco_clear_worker_edge_pins` creates a wire
  decoder for each net without freeing it;
- the integration notes' figures are from release 1.0.1 and were not made
  again for release 1.1;
- release 1.1's missed targets are held by the project's own checks, not by
  the sign-off; the README and record *Release 1.1 builds* carry their figures
  and causes.

The RTL was frozen at commit `b1d43e4`. Two changes followed. Commit
`d8b9693`, for flat timing, writes every push of the result FIFO into the free
entry at its write pointer, so that `result_ready` no longer reaches a clock
gate's enable. Commit `f250763` keeps a table command in the distributor until
all four partitions have written it, so that only both resets together drop
it. The rebank of the member table is summarized in the rebank note
(`doc/rebank_note.rst`).

`CANDIDATES` 2 and 3 are tested by `make check-candidates` (part of
`make test`), which runs the partition alone against the reference model at
each value. The sign-off bench runs at 4 only, because it may not override the
design's parameters.

## Using the repository

The tools are OpenROAD, Yosys (with `read_slang`), OpenSTA, Verilator, Icarus
Verilog, KLayout and the ASAP7 platform under `$FLOW_HOME/platforms/asap7`.
Sign-off is the installed `signoff` command, which the project needs and does
not contain. `build/` holds every result and is not committed.

| Command | Does |
|---|---|
| `make test` | the landing checks that CI runs (about 10 minutes) |
| `make place-ecmp_partition`, `make place-ecmp_top` | synthesis, floorplan and placement of one level |
| `make ci-flow` | the partition through global placement, with its constraint, macro and supply checks |
| `make gds-ecmp_partition views`, `make gds-ecmp_top` | each level to GDS, and the partition's views for the top |
| `make handoff` | the hand-off views of both levels into `build/handoff/LEVEL/` (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC); fails on a missing or empty view |
| `make signoff` | every level from synthesis to GDS, both sign-off runs and the project checks on the final layouts; hours, outside CI |
| `make integration-figures` | the layout, clock, timing-view, scan, IR and power figures of the integration notes, from a finished `make signoff` and `make handoff`, into `build/integration_figures.txt`; fails on a missing or unreadable source, and lists the partition views' logs and the top's hand-off Liberty as absent when they are |

The test command is `make test`. It runs the model and script tests under
pytest, the sign-off's lock, design, bench, coverage and mutant checks at both
levels, the partition flow through global placement, `signoff run --early` at
both levels, and the project checks below that need no layout.

### Project checks

These cover what the sign-off does not. Each prints its progress, ends with a
PASS or FAIL line and exits non-zero on failure. `tests/faults` holds a bad
input for each, and `make check-reset-fault` shows the simulation catching a
missing reset.

| Target | Checks | Fails when |
|---|---|---|
| `make check-reset` | four-state simulation of `ecmp_top` through both resets, the flowlet clear and the quality state clear | a control output or `scan_out` is X or Z after reset has acted, a result carries unknown bits, or the simulator is missing or the compile fails |
| `make check-candidates` | the partition alone at `CANDIDATES` 2 and 3 against the reference model | a result differs from the model, or no best-pick depends on the count |
| `make check-netlist` | the synthesized netlist of `LEVEL` and the library lists under `build/kit`; `make test` runs it at both levels | any file names `fakeram_256x128`, or the macro count is not 10 in the partition or 6 in the top |
| `make check-final-netlists` | both final netlists, in `make signoff` | as `make check-netlist` |
| `make check-vt` | a netlist | SLVT cells are above 32 % of the standard cells (fill, tap, decap and macros left out) |
| `make check-scan` | a scan shift simulation (Verilator) through every chain of both final netlists | a chain does not shift its pattern out, a chain is missing, or the netlist does not compile |
| `make check-flat-timing` | the top with four partitions (final netlists and SPEF of both levels), both modes, SS and FF, with the partitions' 16 regfiles derated by 10 % as in the partition's constraints | setup or hold is negative, a generated clock starts without source latency, an input is missing, the partitions are not linked or 16 regfiles are not found |
| `make check-clocks` | insertion and skew of all registers, of the registers with every macro clock pin and of the port registers at each level, SS and FF | port registers sit more than 50 ps from the mean, or at the top the partitions' registers more than 50 ps from the top's; or the skew of the registers and macros is above 50 ps at SS or 30 ps at FF in the partition, above 80 ps at SS at the top, or above 50 ps at SS over the top's own (ceilings in `scripts/clock_report.tcl`) |
| `make check-hold-buffers` | hold buffers (`hold<N>`, `*_port_hold_<N>` and `scan_en_delay_<N>`) in both final netlists, and by stage from the `hold_buffers` line of the stages' cell reports | more than 400 in the partition or 600 at the top, or once the flow writes the line a stage report lacks it or the final report's count differs from the netlist's |
| `make check-layout` | utilization, aspect ratio, channels, pin sides, macro orientation and chains on both final layouts | any floorplan or scan target is missed |
| `make check-handoff` | the hand-off views | a view is missing or empty |

The four-state simulation uses its own models of the clock gate and the
256x64 SRAM from `tests/four_state`, because the kit's models do not load in
Icarus. Every memory starts as X.

The project's timing scripts read the kit's clock-gate Liberty with the
condition of the open-gate arc removed, because with the test enable held at 1
the timer otherwise passes no rising edge through the gate (run record *Flat
timing in shift mode through the configuration clock gate*).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file: `common/` wrappers, `partition/`, `top/` |
| `tb/` | the testbench, its reference model package and the regfile model |
| `model/` | the Python reference model |
| `constraints/` | SDC by level and mode |
| `flow/` | the Tcl flow library, per-level setup, floorplan, clock and route files, and the team's Python scripts |
| `scripts/` | the project checks |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `designs/` | the design descriptions that the sign-off reads |
| `doc/` | specification, interface, design review, integration notes, rebank note, layout pictures |
| `runs/` | the run table and a record of each run that decided something |
| `tests/` | pytest tests, the four-state simulation, the candidate-count runs, case files and bad inputs |
