# Detailed placement stage
source flow/lib/common.tcl
source flow/$::level/setup.tcl

read_db $::build/3_1_global_place.odb
load_libraries 0
read_constraints
set_parasitic_estimates
set_routing_layers -signal M2-$route_max_layer
set_dont_use $place_dont_use

# Give every constant load its own tie cell beside it, since synthesis makes one for the whole level
foreach tie {TIELOx1_ASAP7_75t_R/L TIEHIx1_ASAP7_75t_R/H} {
    set tie_cell [lindex [get_lib_cells [lindex [split $tie /] 0]] 0]
    repair_tie_fanout -separation 0.5 [get_name [get_property $tie_cell library]]/$tie
}

# Buffer the ports, then repair slew, capacitance and fanout
buffer_ports -inputs -outputs -buffer_cell $place_port_buffer
estimate_parasitics -placement
repair_design

# Legalize
set_placement_padding -global -left $place_padding -right $place_padding
detailed_placement
mirror_cells
global_connect
check_placement -verbose
estimate_parasitics -placement

report_cells 3_place
report_stage_timing 3_place
report_design_area
write_stage 3_place
