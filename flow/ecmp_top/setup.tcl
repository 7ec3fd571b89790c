# ecmp_top settings

# Synthesis
set synth_rtl_folders {rtl/common rtl/top}
set synth_blackboxes {ecmp_partition {rtl/common rtl/partition}}
set synth_flop_vt L
set synth_logic_vts {L R SL}
set synth_abc_delay_ps 800
set synth_clockgate_min_flops 16
set synth_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASR* DHL* DLL*}

# Routed partition views
set ::block_lefs {build/ecmp_partition/views/ecmp_partition.lef}
set ::block_libs {
    ss build/ecmp_partition/views/ecmp_partition_ss.lib
    ff build/ecmp_partition/views/ecmp_partition_ff.lib
    tt build/ecmp_partition/views/ecmp_partition_tt.lib
}

# Floorplan
# 3.55:1 rather than 3.5:1, for a wider west column (53 um) at the die area goal of 79,000 um2. At
# 3.4:1 the 40 um column left the quality engine so crowded that global route detoured its nets by
# up to 1.8 ns; the north strip keeps 16 um, twice what the broadcast's tracks need.
set floorplan_aspect 3.55
set floorplan_margin 1.08
set floorplan_halo 2.0
set floorplan_south_strip 6.0
set floorplan_channel 9.7

set floorplan_die_area_limit 79000

# Fences hold the top's logic by data flow, in tiles with lanes between them. Tiles and lanes are
# whole sites and rows. The west column must leave this much beside the SRAM halos for the quality
# engine, and a fence area is sized for this share of its group's cells.
set floorplan_fence_tile 5.4
set floorplan_fence_gap 2.16
set floorplan_fence_density 0.3
set floorplan_column_min_logic 10.0

# Partitions sit on common multiples of the track, site and row pitches, so that their pins meet the top tracks
set floorplan_block_grid_x 1.728
set floorplan_block_grid_y 8.64

# Placement
set place_density 0.55
set place_padding 1
set place_port_buffer BUFx2_ASAP7_75t_L
set place_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASR* DHL* DLL* ICG* SDFL*}

# Scan chains, the top's own, with cfg_clk taken from its clock gate
set scan_inputs {scan_in[16] scan_in[17] scan_in[18] scan_in[19]}
set scan_outputs {scan_out[16] scan_out[17] scan_out[18] scan_out[19]}
set scan_lockup_cell DLLx1_ASAP7_75t_L
set scan_clock_roots {u_clock_divider.u_clock_gate.u_icg}
set scan_column_width 20.0

# Clock tree
set cts_root_buffer BUFx16f_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_cluster_size 20
set cts_cluster_diameter 40
set cts_setup_margin 5
# Hold is repaired to the uncertainty of the constraints alone, because the ECO repairs what the
# extraction misses with a margin of its own
set cts_hold_margin 0
set cts_hold_buffer BUFx2_ASAP7_75t_R
# Delay cells for hold repair, which the platform bars with the other *xp* cells (repair_hold)
set hold_delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set hold_setup_margin 0
# The stages load SS alone (flow_corners), so hold at FF is repaired after the tree in a session of its own
set hold_apart_corners {ff}
set partition_clock_report build/ecmp_partition/reports/views_ss_clock.txt

# The partitions' registers sit between 12 ps before and 6 ps after the top's own registers at SS
set partition_clock_early 12.0
set partition_clock_late 6.0
set partition_clock_delay_cell BUFx2_ASAP7_75t_L
set port_clock_delay_cell BUFx2_ASAP7_75t_L

# The stages time and repair SS alone. With both corners in one session, cfg_clk got the slow
# latency up to its divider at FF too: the stages put in hold buffers for misses that one corner
# does not have (-174 ps against -1 ps), and the tree hung cfg_clk where it came 110 ps after the
# core_clk registers at SS.
set flow_corners ss

# Routing
set route_max_layer M7
# Lighter adjustments than the partition's, because the top's own logic is sparse (16 % of the
# routing resources) but meets in two corners of the west column, which overflowed at 0.25 to 0.3
set route_adjustments {M2 0.2 M3 0.2 M4 0.15 M5 0.2 M6 0.15 M7 0.2}
set route_setup_margin 5
set route_hold_margin 0
set route_threads 8

# ECO and fill. The first pass delays the register leaves that the routed tree left early at SS
# (eco_leaf_* below), for the skew target and because the quality engine's leaves came out up to
# 90 ps early and its setup missed by 26 ps after the SS pass. It also hangs a late SRAM clock gate
# on an earlier net. Hold is then repaired at FF alone, then slew and setup at SS alone, then hold
# at FF again, because the SS pass's resizing left two 12 ps hold misses in the timestamp
# counter. A margin of 6 ps at FF left 1.5 ps misses after extraction. A last pass
# repairs slew, capacitance, setup and hold at SS again, because the second hold pass loaded three
# select nets past the slew limit (0.329 ns), the first setup pass left -3.8 ps on extraction,
# and hold at SS came out at -0.7 ps from scan_in into a partition, whose hold check at SS
# (132.5 ps) is the largest of its inputs.
# A second clock pass measures the first one's routed result: the gate's new net took the leaves
# below it from 479 to 496 ps, and the own registers spread over 56.7 ps after the first pass and
# 41.4 ps after the second (runs skew3a and skew3b).
# Two passes follow on the closed layout. One upsizes clock drivers at TT, where the clock slew
# limit applies. The other delays input paths at FF against the mean that flat timing uses, where
# the SS passes took hold from them by resizing their hold buffers.
set eco_passes {{ss clock} {ss clock} {ff hold} {ss setup} {ff hold} {ss {setup hold design}} {tt clock_slew} {ff port_hold}}
# The resizer times the nets that it changes by estimates, not the extraction (it reported +15.4 ps
# where the next extraction read -3.8 ps on the quality engine), so setup is repaired with margin
set eco_setup_margin 15
# Hold into the partitions is repaired to 25 ps, and so are the control inputs of the port hold
# pass against the mean of every register, which flat timing counts the port budgets from. At
# 12 ps, the FF pass's buffers on the core_rst_n input read +12.0 ps in the resizer and -9.4 ps at
# sign-off once routed, and flat timing reads the top's input paths into the partitions 5 to 9 ps
# worse than the top's own sign-off does. The paths from the data inputs into the top's registers
# are repaired to 25 ps against the top's own mean and to the own margin below against the mean
# of every register (eco_input_hold_target).
set eco_hold_margin 25
set eco_hold_block_masters {ecmp_partition}
# Hold captured at the top's own registers and SRAMs is repaired to 10 ps: a margin of 6 ps at FF
# left 1.5 ps misses after extraction, and flat timing reads the paths between them as the top's
# sign-off does. With 25 ps for every path, the first FF pass of release 1.1 (run relT) found 1,789
# endpoints, 1,337 of them scan hops inside one leaf, and put in 1,854 buffers.
set eco_own_hold_margin 10
# The FF passes may take more than 5 % of the cells, because the global route stage repairs SS alone
set eco_hold_buffer_percent 20
set eco_leaf_window 25.0
# The release's skew target for the top's own registers and macros is 50 ps at SS. Every leaf is
# delayed to within the tolerance of 25 ps below the latest own clock pin (the cfg_clk leaves behind
# the divider gate and the quality engine's SRAM gates, which are not delayed), so that the own
# clock pins stay within about 40 ps. A copy of a BUFx8 leaf behind itself adds about 31 ps at SS.
set eco_leaf_spread 25.0
set eco_leaf_tolerance 15.0
set eco_leaf_excluded_gates {u_clock_divider.u_clock_gate.u_icg}
# The quality engine's SRAM clock gates are hung on the tree at the clock tree stage on estimates.
# Routed, the load SRAM's gate sat at the far end of a leaf net, and the SRAM was clocked 66 ps
# after the own registers' mean at SS (run hold2).
set eco_macro_clock_window 20.0
set eco_macro_clock_reach 60.0
# The clock slew limit is 60 ps at TT. The extraction after the leaf's new route can read a few ps more.
set eco_clock_slew_limit 55.0
set eco_clock_driver_sizes {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set eco_port_hold_delay_cell BUFx2_ASAP7_75t_R
# The control inputs, which reach most registers, are left out of the FF passes' hold repair and
# delayed by the port hold pass alone. That pass delays the data inputs' paths too, each at the
# input pin of the gate that drives the register, since the pass times FF alone and the sample
# inputs' registers have the least setup slack at SS on their valid.
set eco_port_hold_inputs {core_rst_n cfg_phase scan_in}
set final_fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
