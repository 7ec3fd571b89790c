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

# Routing
set route_max_layer M6
