# Eppingen-ECMP

Eppingen-ECMP is the ECMP and LAG member resolution unit of a 6.4 Tb/s leaf
switch. Each of the four 1.6 Tb/s ingress pipelines sends it a route or ACL hit
and gets back a next-hop index and an egress port, one resolution per cycle, at
1.0 GHz on ASAP7 with the SRAM release that withdraws the 256x128 shape. The
resolution partition `ecmp_partition` is hardened once and placed four times
under the top `ecmp_top`, which holds the AXI4-Lite register block, the table
distributor, the global timestamp and the port-quality engine.

![ecmp_top routed: four partitions in a row, the quality SRAMs in the west column](doc/images/ecmp_top_routed.png)

The design is **not signed off**. Both levels are routed to GDS and have had
one full sign-off run each. The partition fails only on static IR drop and
clock slew at TT; the top fails on setup (-13.0 ps), hold, slew, and on power
and IR, which did not run (runs/s03_top_signoff.rst). Every miss is in
`signoff/pending`.

## Targets and results

Figures are from commit `0e29f07` unless the run says otherwise. Timing at
placement is at SS with 5 % OCV and 30 ps setup uncertainty, with ideal clocks.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Resolution latency, hit register to result register | at most 10 cycles | 8 cycles, worst over all 12 bench runs | sign-off `bench`, commit `4b49529` |
| Throughput | 1 result per cycle per pipe | 1.0000 (minimum over the four pipes) | sign-off `bench`, `+test=workload` |
| `core_clk` setup, partition | 1.0 GHz at SS | +19.0 ps, routed, sign-off `slack` with extracted parasitics and 5 % OCV | runs/s02_partition_signoff.rst, commit `5a1873d` |
| Hold, partition | at FF, 8 ps uncertainty | +2.9 ps, routed, sign-off `slack` | runs/s02_partition_signoff.rst |
| `core_clk` setup, top | 1.0 GHz at SS | -13.0 ps, routed, sign-off `slack` (open) | runs/s03_top_signoff.rst |
| Hold, top | at FF, 8 ps uncertainty | -11.9 ps func FF, -50.2 ps shift SS (open) | runs/s03_top_signoff.rst |
| Withdrawn `fakeram_256x128` | in no netlist | absent from both synthesized netlists and the library lists | `make check-netlist` |
| Macros per partition | 10 after the rebank | 6 `fakeram_256x64`, 4 `fakeregfile_128x64` | `make check-netlist` |
| SLVT share | at most 32 % of cells at each level | 0 % at both levels | `make check-vt` |
| Partition outline | about 1:1.1, 54 % starting utilization | 102.6 x 127.4 um core (1:1.24), 53.9 % | runs/p02_partition_outline.rst |
| Top outline | about 3.5:1, channels at most 12 um | 484.9 x 164.2 um die (2.95:1), 10.5 um channels | runs/t01_top_placement.rst |
| Static IR drop, partition | 0.5 % | 0.597 % on VDD, fed at its M6 pins (open, in `signoff/pending`) | runs/s02_partition_signoff.rst |
| Static IR drop, top | 2.5 % | did not run: the locked limits' regfile power adder has no regfile at the top | runs/s03_top_signoff.rst |
| Clock slew at TT, partition | 60 ps | 71.9 ps on 12 of 2,286 clock pins (open, in `signoff/pending`) | runs/s02_partition_signoff.rst |
| Power, partition | workload at TT | 38.3 mW, 33.0 mW of it in the macros; the SRAM figures rest on the kit's typical-only Liberty and are estimates | runs/s02_partition_signoff.rst |
| Cells | about 21,000 per partition, 10,000 at the top | 13,714 per partition, 13,729 at the top (synthesized) | runs/s01_first_synthesis.rst |
| Line and branch coverage | 90 % | passed at both levels | sign-off `coverage`, commit `06faf4c` |
| Mutants | 26 of 30, 14 of 20 in control logic | 27 of 30 at both levels; 18 of 20 (top) and 14 of 20 (partition) in control logic | runs/b02_mutants.rst |

The outlines differ from the plan because the partition synthesized smaller
than estimated. The partition's height is set by the flowlet regfiles over the
two member pairs (about 126 um), and its width by the 54 % utilization.

## Status

Closed: the specification and interface, the reference model, the full RTL of
both levels, the self-checking testbench (12 runs, all passing, 27 of 30 mutants caught at both levels), the
constraints of both modes at both levels, synthesis, floorplans and placement
of both levels, the four-state reset simulation and the netlist and Vt checks.
The partition is scan-stitched, clock-tree built, routed with no violations,
streamed to GDS (`doc/images/ecmp_partition_routed.png`), and its full
sign-off run passes every check but two (runs/s02_partition_signoff.rst).

Open, and listed in `signoff/pending` where the sign-off judges them:

- the partition's static IR drop (0.597 % of 0.5 %) and its clock slew at TT
  (71.9 of 60 ps on 12 pins), in `signoff/pending`;
- the top's sign-off misses (runs/s03_top_signoff.rst, runs/t03_top_to_gds.rst):
  setup -13.0 ps at SS on hit inputs into the partition pins, hold -11.9 ps at
  FF and -50.2 ps in shift mode, a 1.49 ns slew on the tie-low net, clock slew
  114 ps at TT; power and IR stop because the locked limits give the top a
  regfile power adder while the regfiles sit only inside the partitions;
- flat timing of the top with the four partitions fails (setup -11.2 ps at SS,
  hold -20.5 ps at FF, -233.6 ps in shift at SS; runs/f01_flat_timing.rst);
- the scan shift simulation passes on the final netlists (4 chains in the
  partition, 20 at the top), and the clock report and floorplan check pass on
  both final layouts; each was seen to fail on a bad input (runs/c02, runs/p07);
- `make signoff` has not yet been run end to end from a clean checkout;

The RTL is frozen at commit `b1d43e4`. A later RTL change needs a reason from
a report, a review or a failing test, and is recorded in `runs/`. The rebank of
the member table is summarized in `doc/rebank_note.rst`.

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
