# Detailed placement stage
source flow/lib/common.tcl
source flow/$::level/setup.tcl

read_db $::build/3_1_global_place.odb
load_libraries 0
read_constraints
set_parasitic_estimates
set_routing_layers -signal M2-$route_max_layer
set_dont_use $place_dont_use

# Buffer the ports, then repair slew, capacitance and fanout
buffer_ports -inputs -outputs -buffer_cell $place_port_buffer
estimate_parasitics -placement
repair_design

# Legalize
set_placement_padding -global -left $place_padding -right $place_padding
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose
estimate_parasitics -placement

report_cells 3_place
report_stage_timing 3_place
report_design_area
write_stage 3_place
