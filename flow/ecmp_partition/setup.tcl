# ecmp_partition settings

# Synthesis
set synth_rtl_folders {rtl/common rtl/partition}
set synth_blackboxes {}
set synth_flop_vt L
set synth_logic_vts {L R SL}
set synth_abc_delay_ps 800
set synth_clockgate_min_flops 16
set synth_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASR* DHL* DLL*}

# Floorplan
set floorplan_utilization 0.54
set floorplan_aspect 1.1
set floorplan_arrangement regfile_column
set floorplan_margin 1.08
set floorplan_halo 2.0
set floorplan_descriptor_pattern *descriptor*
set floorplan_member_pattern *member*
set floorplan_regfile_pattern *
set floorplan_member_channel 12.0
set floorplan_pair_gap 2.16
set floorplan_regfile_channel 8.0
set floorplan_regfile_gap 6.0

# Placement
set place_density 0.62
set place_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASR* DHL* DLL* ICG* SDFL*}
set place_padding 1
set place_port_buffer BUFx2_ASAP7_75t_L

# Scan chains
set scan_inputs {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}
set scan_outputs {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}
set scan_lockup_cell DLLx1_ASAP7_75t_L
set scan_clock_roots {}
set scan_column_width 10.0

# Clock tree
set cts_root_buffer BUFx12f_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set cts_cluster_size 12
set cts_cluster_diameter 25
set cts_setup_margin 5
# Hold is repaired to the uncertainty of the constraints alone, because the ECO repairs what the
# extraction misses with a margin of its own
set cts_hold_margin 0
set cts_hold_buffer BUFx2_ASAP7_75t_R
# Delay cells for hold repair, which the platform bars with the other *xp* cells (repair_hold)
set hold_delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
# Hold repair keeps the ECO's setup margin (eco_setup_margin below)
set hold_setup_margin 20
set hold_apart_corners {}

# Routing
set route_max_layer M6
set route_adjustments {M2 0.3 M3 0.25 M4 0.25 M5 0.25 M6 0.25}
set route_setup_margin 5
set route_hold_margin 0
set route_threads 8

# ECO and fill. A hold margin of 6 ps left a 5.6 ps miss at SS on a scan input after the final
# extraction, against the port registers' mean clock.
set eco_passes {{{ss ff} {setup hold}}}
# Setup is repaired to 20 ps, because flat timing reads the hit inputs about 10 ps worse than the
# partition alone: the top's longer clock tree costs more variation than its crossing saves. An
# HB4xp67 hold cell on hit_hash_b[8] left 10.2 ps here and -0.1 ps in flat timing (runs relW, hold2).
set eco_setup_margin 20
set eco_hold_margin 10
set eco_hold_block_masters {}
set eco_hold_buffer_percent 5
set final_fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
