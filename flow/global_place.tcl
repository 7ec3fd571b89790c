# Global placement stage
source flow/lib/common.tcl
source flow/$::level/setup.tcl

read_db $::build/2_floorplan.odb
load_libraries 0
read_constraints
set_parasitic_estimates
set_routing_layers -signal M2-$route_max_layer
set_dont_use $place_dont_use

# Swap in scan flops before any cell is placed
swap_scan_flops scan_en
connect_gate_test_enables scan_en
global_connect

# Place against both corners
global_placement -timing_driven -density $place_density \
    -pad_left $place_padding -pad_right $place_padding

# Stitch the chains by location
stitch_scan_chains $scan_inputs $scan_outputs $scan_lockup_cell $scan_clock_roots $scan_column_width
global_connect

estimate_parasitics -placement
report_cells 3_1_global_place
report_stage_timing 3_1_global_place
write_stage 3_1_global_place
