# Eppingen-ECMP

Eppingen-ECMP is the ECMP and LAG member resolution unit of a 6.4 Tb/s leaf
switch. Each of the four 1.6 Tb/s ingress pipelines sends it a route or ACL hit
and gets back a next-hop index and an egress port, one resolution per cycle, at
1.0 GHz on ASAP7 with the SRAM release that withdraws the 256x128 shape. The
resolution partition `ecmp_partition` is hardened once and placed four times
under the top `ecmp_top`, which holds the AXI4-Lite register block, the table
distributor, the global timestamp and the port-quality engine.

![ecmp_top routed: four partitions in a row, the quality SRAMs in the west column](doc/images/ecmp_top_routed.png)

The design is **not signed off**. The partition passes its full sign-off run
(SIGNOFF PASS, from `make signoff` in a clean checkout and again with
`--record`). The top is routed to GDS on the partition's routed views and fails
its sign-off on setup at SS by up to 18.2 ps at the partition crossings, hold
at FF by 1.5 ps, data and clock slew in the quality engine and port skew by
1.2 ps; its power and IR checks stop on a locked limit (see below). Every miss
is in `signoff/pending`, with its figure and cause.

## Targets and results

Sign-off figures are from the runs recorded in `runs/` (record titles in the
last column). The partition was built from commit `c828798`, the top from
commit `a4441d0`, both on the frozen RTL of `b1d43e4`.

| Target | Specification | Measured | Run record |
|---|---|---|---|
| Resolution latency, hit register to result register | at most 10 cycles | 8 cycles, worst over all 12 bench runs | sign-off `bench` |
| Throughput | 1 result per cycle per pipe | 1.0000 (minimum over the four pipes) | sign-off `bench`, `+test=workload` |
| `core_clk` setup, partition | 1.0 GHz at SS | +9.3 ps, routed, extracted, 5 % OCV | *Partition sign-off with the leaf buffers at their registers* |
| Hold, partition | at FF, 8 ps uncertainty | +4.8 ps | same |
| `core_clk` setup, top | 1.0 GHz at SS | -17.5 ps (`result_ready` into the partition pins), -18.2 ps on output `hit_ready[3]` (open) | *Top sign-off on the one-corner flow* |
| Hold, top | at FF, 8 ps uncertainty | -1.5 ps on 3 endpoints (open); shift mode passes at SS and TT | same |
| Flat timing, top with four partitions | setup at SS, hold at FF, both modes | see the record; func SS setup -43.3 ps, hold +8.5 ps | *Flat timing on the one-corner flow* |
| Withdrawn `fakeram_256x128` | in no netlist | absent from both synthesized netlists and the library lists | `make check-netlist` |
| Macros per partition | 10 after the rebank | 6 `fakeram_256x64`, 4 `fakeregfile_128x64` | `make check-netlist` |
| SLVT share | at most 32 % of cells at each level | 0.1 % (partition), 1.1 % (top), routed | flow reports |
| Partition outline | about 1:1.1, 54 % starting utilization | 102.6 x 127.4 um core (1:1.24), 53.9 % | *Partition outline from the macro stack* |
| Top outline | about 3.5:1, channels at most 12 um | 484.9 x 164.2 um die (2.95:1), 10.5 um channels | *Top placement and the quality engine update path* |
| Static IR drop, partition | 0.5 % | 0.265 % on VDD, fed at its M6 pins | *Partition sign-off with the leaf buffers at their registers* |
| Static IR drop, top | 2.5 % | did not run: the locked limits' regfile power adder has no regfile at the top | *Top sign-off on the one-corner flow* |
| Clock slew at TT | 60 ps | 24.4 ps (partition); 180.1 ps on 8 quality engine pins at the top (open) | both sign-off records |
| Power, partition | workload at TT | 38.3 mW, 33.0 mW of it in the macros; the SRAM figures rest on the kit's typical-only Liberty and are estimates | *Partition sign-off with the leaf buffers at their registers* |
| Cells | about 21,000 per partition, 10,000 at the top | 13,714 per partition and 14,329 at the top as synthesized (sign-off `size`); 17,160 and 17,939 placed with tree, repair and tie cells | both sign-off records |
| Line and branch coverage | 90 % | 100 % and 100 % | sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 in control logic | 27 of 30 at both levels; 18 of 20 (top) and 14 of 20 (partition) in control logic | *Mutant survivors and the directed tests that catch them* |

The outlines differ from the plan because the partition synthesized smaller
than estimated. The partition's height is set by the flowlet regfiles over the
two member pairs (about 126 um), and its width by the 54 % utilization.

## Status

Closed: the specification and interface, the reference model, the full RTL of
both levels, the self-checking testbench (12 runs, all passing), the
constraints of both modes at both levels, and the partition: scan-stitched,
clock-tree built, routed, streamed to GDS and signed off
(`doc/images/ecmp_partition_routed.png`). The scan shift simulation passes on
both final netlists (4 chains in the partition, 20 at the top), and so does
the floorplan check of both final layouts.

Open, each in `signoff/pending` where the sign-off judges it:

- the top's setup at the partition crossings: three hold buffers on each
  `result_ready` input, which FF needs for the partition's hold arc, cost
  90 ps at SS, and `u_partition3` launches `hit_ready` late;
- the quality engine's sample registers: clock slew of 180 ps at TT and 1.2 ps
  over the port skew limit, and 17 data pins over the slew limit at SS;
- hold at FF on three AXI4-Lite data paths, by 1.5 ps;
- the top's power and IR checks stop, because the locked limits give the top a
  `fakeregfile_128x64` power adder while the regfiles sit only inside the
  partitions (the adder belongs to the partition's limits, whose power the top
  takes as its own run's);
- flat timing of the top with the four partitions fails: setup -43.3 ps at
  func SS on `result_ready[3]` into `u_partition3`, hold -1.5 ps at func FF,
  and hold -346.7 ps (SS) and -243.2 ps (FF) in shift mode between `cfg_clk`
  and `core_clk` registers of the top, whose cause was not found (run record
  *Flat timing on the one-corner flow*).

The clock report passes at both levels: at SS the partitions' registers sit
8 ps after the top's own (570.0 against 562.0 ps), and at FF 7 ps after.

`make signoff` ran from a clean checkout of commit `e03d071`, with three
later commits pulled in before the stages that read them (run record *make
signoff from a clean checkout*). It rebuilt both levels to GDS with the same
figures as the working checkout at every stage; its partition run gave SIGNOFF
PASS and its top run SIGNOFF FAIL on the items above.

The RTL is frozen at commit `b1d43e4`. A later RTL change needs a reason from
a report, a review or a failing test, and is recorded in `runs/`. The rebank of
the member table is summarized in the rebank note (`doc/`).

The bench cannot test `CANDIDATES` values other than 4, because it may not
override the design's parameters. Values 2 and 3 were only exercised by unit
simulations during RTL development, which are not part of the repository.

## Using the repository

The tools are OpenROAD, Yosys (with `read_slang`), OpenSTA, Verilator, Icarus
Verilog, KLayout and the ASAP7 platform under `$FLOW_HOME/platforms/asap7`.
Sign-off is the installed `signoff` command, which the project needs and does
not contain. `build/` holds every result and is not committed.

| Command | Does |
|---|---|
| `make test` | the landing checks that CI runs (about 20 minutes) |
| `make place-ecmp_partition`, `make place-ecmp_top` | synthesis, floorplan and placement of one level |
| `make ci-flow` | the partition through global placement, with its constraint, macro and supply checks |
| `make check-floorplan LEVEL=...` | utilization, halos, pin sides, macro orientation and routing layers of a placed level |
| `make check-reset` | four-state Icarus simulation of the top through both resets |
| `make check-netlist LEVEL=...`, `make check-vt LEVEL=...` | the withdrawn shape, macro count and SLVT share of a netlist |
| `signoff run signoff/ecmp_top.toml --only bench --out build/signoff/bench` | the testbench under the sign-off |
| `make gds-ecmp_partition views`, `make gds-ecmp_top` | each level to GDS, and the partition's views for the top |
| `make signoff` | every level from synthesis to GDS, both sign-off runs and the project checks on the final layouts; hours, outside CI |

The test command is `make test`. It runs the model and script tests under
pytest, the sign-off's lock, design, bench and mutant checks at both levels,
the partition flow through global placement, `signoff run --early` at both
levels, and the project checks above.

### Project checks

These cover what the sign-off does not. Each prints its progress, ends with a
PASS or FAIL line and exits non-zero on failure. `tests/faults` holds a bad
input for each, and `make check-reset-fault` shows the simulation catching a
missing reset.

| Target | Checks | Fails when |
|---|---|---|
| `make check-reset` | four-state simulation of `ecmp_top` through both resets, the flowlet clear and the quality state clear | a control output or `scan_out` is X or Z after reset has acted, a result carries unknown bits, or the simulator is missing or the compile fails |
| `make check-netlist` | a netlist and the library lists under `build/kit` | any file names `fakeram_256x128`, or the macro count is not 10 in the partition or 6 in the top |
| `make check-vt` | a netlist | SLVT cells are above 32 % of the standard cells (fill, tap, decap and macros left out) |
| `make check-scan` | a scan shift simulation (Verilator) through every chain of both final netlists | a chain does not shift its pattern out, a chain is missing, or the netlist does not compile |
| `make check-flat-timing` | the top with four partitions (final netlists and SPEF of both levels), both modes, SS and FF | setup or hold is negative, an input is missing or the partitions are not linked |
| `make check-clocks` | insertion and skew of all registers and of the port registers at each level, SS and FF | port registers sit more than 50 ps from the mean, or at the top the partitions' registers more than 50 ps from the top's |
| `make check-layout` | utilization, channels, pin sides, macro orientation and chains on both final layouts | any floorplan or scan target is missed |

The four-state simulation uses its own models of the clock gate and the
256x64 SRAM from `tests/four_state`, because the kit's models do not load in
Icarus. Every memory starts as X.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file: `common/` wrappers, `partition/`, `top/` |
| `tb/` | the testbench, its reference model package and the regfile model |
| `model/` | the Python reference model |
| `constraints/` | SDC by level and mode |
| `flow/` | the Tcl flow library, per-level setup and floorplan files, and the team's Python scripts |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `designs/` | the design descriptions that the sign-off reads |
| `doc/` | specification, interface, design review, integration notes, layout pictures |
| `runs/` | the run table and a record of each run that decided something |
| `tests/` | pytest tests, the four-state simulation, case files and bad inputs |
