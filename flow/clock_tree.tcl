# Clock tree stage
source flow/lib/common.tcl
source flow/lib/backend.tcl
source flow/$::level/setup.tcl

read_db $::build/3_place.odb
load_libraries 0
read_constraints
set_parasitic_estimates
set_routing_layers -signal M2-$route_max_layer -clock M4-$route_max_layer
set_dont_use $place_dont_use
estimate_parasitics -placement

# Build the tree
source flow/$::level/clock.tcl

# Route the tree with the default rule. With the gates placed among their registers, the tree
# builder's double spacing on its root nets left about 60 spacing markers beside the rails, which
# the router did not count in its own run and found on every later check.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
}
set_placement_padding -global -left $place_padding -right $place_padding
detailed_placement

# Port budgets follow the tree from here on, counted from a register picked on the estimated tree
estimate_parasitics -placement
set ::clock_tree_built 1
read_flow_constraints
report_clock_tree 4_1_cts

# Repair setup, then hold at both corners
repair_design
repair_timing -setup -setup_margin $cts_setup_margin -repair_tns 100
repair_timing -hold -hold_margin $cts_hold_margin -max_buffer_percent 20
detailed_placement
mirror_cells
check_placement -verbose
global_connect
estimate_parasitics -placement

report_cells 4_cts
report_stage_timing 4_cts
report_clock_tree 4_cts
write_stage 4_cts
