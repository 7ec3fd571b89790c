Table commands over both resets, and nested clock leaves at the top
===================================================================

A table command that waited for a busy pipe's write slot was lost when
``cfg_rst_n`` and then ``core_rst_n`` met it one after the other. The cfg
reset cleared ``command_busy`` and the command registers, the core reset then
cleared the distributor's ``pending`` flag, and nothing issued the command
again. Partition 3 kept the old row while partitions 0 to 2 had the new one,
and ``BUSY`` read 0. This record gives the mend, the new top layout that it
needed, the flat timing with the regfiles' derate, and a fault in the top's
leaf floor that the new layout showed. Every run was made on one machine with
15 cores.

Runs
----

- **relAA**, **relAB**: two clean-checkout ``make signoff`` runs of
  ``2786ff0`` side by side, each in a fresh clone with an empty ``HOME``.
- **relAC**: ``make signoff`` of ``88d9af9`` in a copy of relAA's build. Only
  the stages whose inputs changed ran again: the partition's ECO and final
  stages (``flow/lib/eco.tcl`` is one of their inputs; their results came out
  equal to relAA's), and the top from its ECO stage on.

Table distributor
-----------------

The distributor now keeps a flag for a command that is not yet written in all
four partitions. Neither reset alone clears it. After a core reset the command
is issued again from the broadcast registers, which no reset touches, and
``BUSY`` reads 1 while it is held. A flop samples ``core_rst_n`` and
``cfg_rst_n`` on one ``core_clk`` edge and clears the flag when both are low,
so both resets together still drop the command.

The bench's new ``reset_order`` test (run with ``cfg_reset``) drives the case
in eight rounds, both orders, with random gaps and core reset lengths. On the
distributor of ``ae22d77`` every round with ``cfg_rst_n`` first fails::

   ERROR [cycle 1726] BUSY across both resets: TABLE_BUSY read 0 3 cycles after core_rst_n rose
   ERROR [cycle 1862] pipe 3: hit accepted at 1854, group 60      , hash_a 99f40000 hash_b 69f7b2e6: got b000/be, expected one of c000/c8
   ERROR [cycle 1892] command kept, cfg_rst_n then core_rst_n: members 32 and 33 looked up on all four pipes from the edge hit_ready rose, 2 of 8 wrong

and the run ends with ``BENCH FAIL 16 errors``. With the mend every round
passes, and ``hit_ready`` rises 139 cycles after the core release in both
orders (130 without a held command). The four-state reset simulation passes.

Flat timing with the regfiles' derate
-------------------------------------

The top's constraints derate only the top's SRAM by 10 %, so in flat timing
the partitions' 16 regfiles kept the cells' 5 %. The flat script now derates
them as the partition's constraints do. On relAA's final netlists at SS, the
worst path from a regfile read went from +175.4 to +164.5 ps, and the worst
flat setup path is still the reset path into ``u_partition3``.

The derate was first set before the generated clocks' source latency check.
Its path walk then found no arrivals, and the check failed ``cfg_clk`` on
relAA's layout. The derate now follows the check. Fed a partition netlist with
one regfile renamed, the script fails::

   flat_timing: FAIL 12 regfile instances in the partitions, not 16

Nested leaves in the top's leaf floor
-------------------------------------

relAA passed the partition's sign-off, but the top's failed its power goal
(166.27 mW against at most 166.21), and the project checks found the top's
skew at 102.4 ps over every clock pin and 63.2 ps over its own (targets 80 and
50), and flat hold at FF at -13.6 ps. Six quality engine value registers sat
at 518.7 to 523.0 ps at SS, 35 ps past every other own register::

   late 487.9 timeout[20]_reg/CLK  <- clkbuf_leaf_99_core_clk_regs_delay_07608
   late 518.7 u_quality_engine.u_load.value[3]_reg/CLK  <- u_quality_engine_u_load_value__3___reg_clock_delay_07157_delay_07472
   late 523.0 u_quality_engine.u_depth.value[1]_reg/CLK  <- u_quality_engine_u_depth_value__1___reg_clock_delay_07161_delay_07476

Each is a port register with a clock delay buffer from the clock tree stage,
which hangs below a register leaf (``clkbuf_leaf_105`` for ``value[1]``). The
first ECO pass measured every leaf before any change, so it delayed the
parent leaf by two copies and the nested delay buffer by one copy of its own.
The second clock pass took its floor from these registers (latest 501.6 ps)
and delayed 78 more leaves, 185 copies in all against 107 after the first
pass. The copies are clock cells at 1 GHz and cost the power goal.

The leaf plan now leaves out a leaf whose buffer is driven from another
planned leaf, since it moves with its parent. In relAC the first pass left
out six such leaves and the second delayed none::

   eco: 119 register leaves (6 below another left out), mean 437.8 ps, latest own register 482.5 ps, floor 457.5 ps at ss
   eco: 119 register leaves, 0 delayed by 0 buffers

Results
-------

Partition figures are equal in all three runs: setup +22.4 ps and hold
+10.0 ps at sign-off, 369 hold buffers, 2,155.7 um2 of cells, 38.34 mW, skew
48.8 ps at SS and 28.5 ps at FF. relAB was equal to relAA in all 366 build
files compared, apart from the dates in SPEF and GDS records and the sign-off's
generated mutant models.

========================================== ================ ================ ================
Top figure                                 relY (d2d188a)   relAA            relAC
========================================== ================ ================ ================
Sign-off verdict                           PASS             FAIL (goals)     PASS
Power (mW), goal at most 166.21            166.07           166.27           165.94
Cell area (um2)                            2,523.6          2,538.5          2,520.2
Placed cells                               18,699           18,954           18,833
Setup / hold at sign-off (ps)              +11.0 / +2.5     +14.7 / +10.4    +16.2 / +10.1
Hold buffers                               318              265              231
Leaf copies, first / second clock pass                      107 / 78         107 / 0
Skew at SS, every pin / own (ps)           57.6 / 47.7      102.4 / 63.2     62.7 / 40.8
Flat setup at SS / hold at FF (ps)         -3.2 / +1.4      -1.9 / -13.6     -1.8 / -1.3
========================================== ================ ================ ================

relY's flat figures are without the regfiles' derate. In relAC both sign-off
runs gave SIGNOFF PASS (29 and 30 checks), and every project check passed
except flat timing::

   flat_timing: func ss: setup WNS -1.8 ps, TNS -2.2 ps, hold WNS 19.4 ps, across partition edges setup -1.8 ps, hold 19.4 ps
   flat_timing: func ff: setup WNS 146.1 ps, TNS 0.0 ps, hold WNS -1.3 ps, across partition edges setup 146.1 ps, hold 2.4 ps

The setup miss is the reset path of record *Flat setup margin and the top's
own skew*. The hold miss is ``depth_sample_valid`` into
``u_quality_engine.u_depth.dropping_reg``, through two hold buffers that the
final netlist holds as ``BUFx4_ASAP7_75t_SL``. The top's ECO repairs hold at
the registers that capture a data input to 25 ps against its own port budget
reference, and flat timing counts the budgets from the mean of every register,
270.6 ps at FF against 338.5 ps at this register.

Not done
--------

Both flat misses stand as project rows in ``signoff/pending``. Which ECO
pass sized the two hold buffers on ``depth_sample_valid`` to ``BUFx4`` SLVT was
not traced. ``signoff run --record`` at both levels on relAC's build wrote
``runs/signoff.csv``. No ECO on the routed top was made for either miss, and no
``signoff run --release`` or ``make handoff`` was run on relAC. The new
interface rules on the AXI4-Lite access after a core reset, the delay of
``hit_ready`` by a held command, the quality engine's first sample and the band
update window are not each checked by a bench assertion of their own, and no
bench run checks that ``GO`` is refused while ``BUSY`` reads 1.
