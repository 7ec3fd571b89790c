Eppingen-ECMP design review
===========================

Before design work, the plan was reviewed against the requirements alone,
independently of its writing. Later changes to the architecture get the same
review.
The tables give each fault that was found, with the case that shows it, its
severity, the fix that the specification now carries, and the testbench run,
reference model test or flow run that covers it. Bench runs are named by their
``+test`` argument. Model tests are in ``tests/test_model.py``.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Packets A and B of one flow, B three cycles behind. B read its row before
       A's write landed, and A's decision had already left the bypass buffer,
       so B used the stale entry and could move the flow.
     - serious
     - The row is read at S5 and written after S7. Every decision enters a
       three-entry shift register that advances every cycle, bubbles included.
     - ``+test=flowlet``, ``test_same_flow_at_short_gaps``
   * - 2
     - A 32-bit write of group 6 (macro 0, row 3, low half) drives all 64 bits
       of a macro without write mask, so group 7 was overwritten. Members 0
       and 1 share a word in the same way.
     - serious
     - Table commands write whole 64-bit rows from two data registers.
       Flowlet commands use the regfile's mask.
     - ``+test=tables``, ``test_row_write_keeps_neighbour``
   * - 3
     - 1,024 groups of two members need all 2,048 members, but one group per
       4-member row fits only 512. A 3-member group read A, B, C, A, and a row
       count of 0 read another group's row.
     - serious
     - The descriptor holds the base and the count less one, and the static
       member is ``base + ((hash_a * count) >> 16)``. A dynamic group starts on
       a row and holds a multiple of four members.
     - ``+test=tables``, ``test_1024_two_member_groups_use_every_member``,
       ``test_three_member_group_spread``
   * - 4
     - ``core_rst_n`` after two partitions had written a command and before the
       other two. The command was cleared, ``BUSY`` stayed 1 and the replicas
       differed.
     - serious
     - The command and ``BUSY`` stay on ``cfg_clk``, and the distributor issues
       an interrupted command again to all four partitions after the flowlet
       clear.
     - ``+test=core_reset``, ``test_core_reset_during_command``
   * - 5
     - A ``cfg_rst_n`` pulse reset the prescaler to its default, time ran 1,000
       times faster and every dynamic flow moved at once.
     - serious
     - Settings are in ``core_clk`` flops that only ``core_rst_n`` resets.
     - ``+test=cfg_reset``, ``test_cfg_reset_keeps_settings``
   * - 6
     - A divider flop reset to 0 stopped ``cfg_clk``, so the cfg flops never saw
       their reset at power-up. Reset to 1, it ran the cfg logic at 1 GHz during
       a core reset.
     - serious
     - ``cfg_clk`` follows the registered ``cfg_phase`` input, and neither reset
       touches the divider.
     - ``+test=power_up``, ``+test=core_reset``, ``+test=cfg_reset``
   * - 7
     - The first sample for a port folded into the state SRAM's power-up
       contents. In four-state simulation the band became X in every
       partition, and from all ones it became 7.
     - serious
     - After ``core_rst_n`` the engine writes zero into both state SRAMs and
       ignores samples until that is done.
     - four-state reset simulation, ``+test=power_up``,
       ``test_samples_ignored_until_state_cleared``
   * - 8
     - After reset every band is 0, so every new flowlet went to offset 0, and
       with two candidates slots 2 and 3 were never used.
     - serious
     - The candidates are rotated by ``hash_b[12:11]`` and ties go to the
       earliest in that order.
     - ``+test=ties``, ``test_new_flowlets_spread_over_row``
   * - 9
     - The ten macros took 5,337 um2 of a 9,975 um2 outline, 79% full counting
       macros. The descriptor column (84 um) and the regfiles (33.6 um) did not
       fit one above the other in 105 um.
     - serious
     - 54% counts the macros, so the partition is about 115 x 126 um and the
       top about 525 x 150 um.
     - partition floorplan and placement, top placement
   * - 10
     - The kit's measured drop scaled to 3.8% at 3.5 W/mm2 fed at one point a
       bump, and the SRAM Liberty adds about 2.7 mW of clock power per clock
       pin.
     - serious
     - 0.5% for the partition and 2.5% for the top, the top fed on M9 from each
       rail's own array of feed points at a 40 um pitch, and every macro clock
       gated by its access enable.
     - sign-off IR at both levels
   * - 11
     - S3 held a 16 x 11 multiply, a 26-bit add, the base add, about 60 um of
       wire and the derated SRAM setup, about 1,010 ps against 970 ps.
     - serious
     - S3 holds the multiply and S4 the add, pair decode and address. The
       latency is 8 of 10.
     - partition floorplan and placement (placed timing at SS)
   * - 12
     - A read of entry 0x005 on the edge that writes entry 0x004 of the same
       row. The bypass does not match, and a regfile model that returned X for
       the row corrupted the entry.
     - minor
     - The regfile model returns the old row, and the bypass covers the entry
       being written.
     - ``+test=flowlet``, ``test_neighbour_entries_are_independent``
   * - 13
     - Timeout 500, entry stamped at 100, flow back 8,300 ticks later at time
       208. The age reads 108, so the expired flowlet kept its member.
     - minor
     - Replaced by the background sweep of second review case 2, which makes
       the flow move.
     - ``+test=long_idle``, ``test_long_idle_never_looks_fresh``
   * - 14
     - 1.6 Tb/s at 1 GHz is 200 bytes a cycle, so a 91% busy input rests on
       20 bytes of preamble and gap per packet, which the plan did not state.
     - minor
     - The assumption is stated, and a write takes the next idle input cycle,
       forcing one when none of the 63 cycles after the command is free.
     - ``+test=tables`` (writes under full offered load), ``+test=workload``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A ``cfg_rst_n`` pulse during a table command cleared the command
       registers while the distributor was sending them, so the replicas
       differed or the wrong command was reported done.
     - serious
     - The distributor keeps its own copy in ``core_clk`` flops, which
       ``cfg_rst_n`` does not reset, and completes it. ``BUSY`` reads 1 and
       ``GO`` is refused until all four partitions have acknowledged.
     - ``+test=cfg_reset``, ``test_cfg_reset_during_command``
   * - 2
     - A flow idle for more than 8,192 ticks has an age of the idle time mod
       8,192, so up to half of the long-idle flowlets looked fresh, and the
       window that the plan stated was wrong.
     - serious
     - A background sweep clears every entry aged 4,096 ticks or more before it
       reaches 8,192. ``PRESCALER`` is at least 15, so the sweep's bound of
       32,768 cycles is at most 2,048 ticks.
     - ``+test=long_idle``, ``test_long_idle_never_looks_fresh``,
       ``test_longest_timeout``
   * - 3
     - Load and depth samples for one port in the same cycle. Each source
       compared its new band with the other's stored band, so a stale band was
       left in all four partitions.
     - serious
     - A change of either source band queues the port number, and the larger of
       both current bands is broadcast when the port leaves the queue.
     - ``+test=quality``, ``test_same_cycle_samples_through_model``
   * - 4
     - A settings write during a core reset was accepted and then lost.
     - serious
     - Every AXI4-Lite ready is low while the core domain is in reset. A
       settings write accepted before the reset is held, applied after it and
       answered only then.
     - ``+test=core_reset``, ``test_settings_write_during_core_reset``
   * - 5
     - The plan did not say which ``core_clk`` edge ``cfg_phase`` marks, so a
       testbench and the RTL could clock AXI4-Lite a cycle apart.
     - minor
     - ``cfg_clk`` rises on the ``core_clk`` edge that begins each cycle in
       which ``cfg_phase`` is high, as the interface states. The testbench
       derives its AXI4-Lite clock from ``cfg_phase`` by that rule.
     - ``+test=axi`` and every run with AXI4-Lite traffic

Closure review
--------------

The partition's new outline (regfiles as an east column pair, 1:1.1), the
top's new outline (3.4:1 against the die area goal, fences by data flow), the
result FIFO's write enable and the synthesis rule that keeps port inputs off
clock-gate enables were reviewed once, against the specification and the
change alone. The FIFO was worked through in a cycle model of its own (every
push and pop combination, reset in mid-stream, six ``result_ready`` patterns)
and the rule on small designs through the same Yosys commands. No fault was
found in either. The faults were in the specification's floorplan arithmetic
and port table.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The partition's middle column was given as 109.08 - 16.72 - 45.44 -
       24.72 - 3 x 4 = 14.2 um, which computes to 10.2 um, too narrow for 141
       south pins at 0.096 um. The 14.2 um is right (four halos, not six, since
       the descriptor and east regfile columns stand on the core edges), but
       the arithmetic did not show it.
     - minor
     - The table gives the four halos. The pins stay in the window.
     - Placed partition: ``make check-floorplan`` (pin sides) and the
       floorplan log (141 south pins placed)
   * - 2
     - The partition's north strip was given as 32.6 um. The upper member pair
       ends at 89.52 um, so the strip over it is 30.5 um.
     - minor
     - The table is corrected.
     - Floorplan log of the partition
   * - 3
     - The top's row origin was described as one margin from the east edge,
       which is on neither the 1.728 um block grid nor the M5 tracks.
     - minor
     - The specification states what the flow does: the origin is on the
       1.728 um grid (41.47 um) and the die ends at least one margin east of
       the row.
     - Floorplan log of the top, ``make check-floorplan`` on the top
   * - 4
     - The port timing table had no ``result_ready`` row, although the FIFO
       change rests on its arrival.
     - minor
     - The table gives ``result_ready``: 500 ps at the top, 50 ps across it,
       550 ps at the partition.
     - Partition sign-off, slack at func SS

After this review the top was drawn at 3.55:1 instead of 3.4:1, for a wider west column, with
the same derivation (the specification's Top floorplan gives the figures). The review's cases
were worked on the 3.4:1 figures; the changed figures were not reviewed again.

Risks that the review could not show failing: the synthesis rule selects the
input ports of every module, so it relies on the flattened netlist (both
levels are flattened before it runs); a late enable from a macro output or a
partition output at the top would still reach a gate (none exists); and every
register that the rule catches keeps a free-running clock (the result head and
pointers, and the table command registers of each partition), which costs some
clock power.

Power feed and view review
--------------------------

The top's bump model and grid (staggered 40 um bump arrays with 16 um pads,
M8 and M9 straps of each rail every 10.8 um and 10 um), the bound on the
partition views' input slew and the rule for port registers were reviewed
once, against the specification and the change alone. The cases were worked
by hand from the specification's figures. The pad always meets at least one
strap of its own rail (a strap centre falls under the pad anywhere in a
14.4 um window, against a 10 um pitch), the pads of the two rails stay 4 um
apart, the arrays fit the die, and input hold stays pessimistic at SS and FF.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A partition input reached at the 100 ps bound is slower inside the
       partition than the view, which was written at an ideal edge, so the
       top's own setup on it is optimistic (about 25 ps at SS for the kit's
       BUFx2 at 3 fF).
     - serious
     - The specification states the error. Flat timing, which sees the real
       edges, is the check on these paths. Writing the SS views at the bound
       was not done, because it would make the SS input hold checks
       optimistic.
     - ``make check-flat-timing``, func SS
   * - 2
     - The specification gave no value for the port skew target, so the
       25 ps rule could not be checked against it.
     - serious
     - The specification states 50 ps from the mean at every corner, and
       that the tree aims at half of it.
     - Top sign-off, ``clocks`` (port skew); ``make check-clocks``
   * - 3
     - The views take the clock pin at the SS slew (22 ps) at every corner.
       At FF the edge is faster, so the views' clock latency and
       clock-to-output are too long, and hold on paths from partition outputs
       is slightly optimistic.
     - minor
     - The specification states the error. The views were not rewritten
       with a slew for each corner.
     - ``make check-flat-timing``, FF
   * - 4
     - The pads were described as "on M9", where a 16 um pad would break the
       2 um width rule and cover the other rail's straps.
     - serious
     - The pad is on the kit's pad layer above M9 and reaches only its own
       rail's M9 straps through vias. The sign-off takes the pad's points on
       those straps.
     - Top sign-off, ``ir``
   * - 5
     - The number of bumps of each rail was not given, and the two rails
       differ.
     - minor
     - The specification gives 39 VDD bumps (13 by 3) and 36 VSS bumps (12 by
       3).
     - Top sign-off, ``ir`` (VSS, with fewer bumps, drops more)
   * - 6
     - The rule named a remedy for an early port register only, and did not
       say whether the partitions are levelled after the moves.
     - minor
     - The specification says that a late register moves to an earlier leaf
       nearby or stays, and that the partitions are levelled again on the
       routed estimate.
     - Clock tree log of the top; top sign-off, ``clocks``
