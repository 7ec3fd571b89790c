# ecmp_top settings

# Synthesis
set synth_rtl_folders {rtl/common rtl/top}
set synth_blackboxes {ecmp_partition {rtl/common rtl/partition}}
set synth_flop_vt L
set synth_logic_vts {L R SL}
set synth_abc_delay_ps 800
set synth_clockgate_min_flops 16
set synth_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASR* DHL* DLL*}

# Placed partition views
set ::block_lefs {build/ecmp_partition/abstract/ecmp_partition.lef}
set ::block_libs {
    ss build/ecmp_partition/abstract/ecmp_partition_ss.lib
    ff build/ecmp_partition/abstract/ecmp_partition_ff.lib
}

# Floorplan
set floorplan_margin 1.08
set floorplan_halo 2.0
set floorplan_west_column 30.0
set floorplan_south_strip 6.0
set floorplan_north_strip 17.0
set floorplan_channel 10.0

# Partitions sit on common multiples of the track, site and row pitches, so that their pins meet the top tracks
set floorplan_block_grid_x 1.728
set floorplan_block_grid_y 8.64

# Placement
set place_density 0.55
set place_padding 1
set place_port_buffer BUFx2_ASAP7_75t_L
set place_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASR* DHL* DLL* ICG* SDFL*}

# Routing
set route_max_layer M7
