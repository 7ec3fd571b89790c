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

# Stitch the chains again in the order of the tree, so that a scan hop's flops share a leaf or a
# nearby branch. Stitched by location alone, two hops in three crossed between leaves, where the
# clock paths that the two flops do not share cost hold margin at every corner.
restitch_scan_chains_by_tree $scan_inputs $scan_outputs $scan_lockup_cell $scan_clock_roots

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

# Repair setup, then hold at the loaded corners. The scan enable is delayed to the ECO's margin,
# since its setup is not timed, so that no later stage buffers its pins.
delay_scan_enable scan_en $cts_hold_buffer $eco_hold_margin 0
repair_design
repair_timing -setup -setup_margin $cts_setup_margin -repair_tns 100
delay_scan_enable scan_en $cts_hold_buffer $eco_hold_margin 12
repair_hold $cts_hold_margin 20
detailed_placement
mirror_cells
check_placement -verbose
global_connect
estimate_parasitics -placement

report_cells 4_cts
report_stage_timing 4_cts
report_clock_tree 4_cts

# Repair hold at the corners that this session leaves out, each in a session of its own, because a
# generated clock takes the slow latency at the fast corner when both are loaded
if {![llength $hold_apart_corners]} {
    write_stage 4_cts
    exit
}
write_db $::build/4_cts_one_corner.odb
set input $::build/4_cts_one_corner.odb
foreach corner $hold_apart_corners {
    set output [expr {$corner eq [lindex $hold_apart_corners end] ? "$::build/4_cts.odb" : "$::build/4_cts_$corner.odb"}]
    exec env HOLD_CORNER=$corner HOLD_DB=$input HOLD_OUTPUT=$output HOLD_STAGE=4_cts \
        openroad -no_init -exit flow/hold_corner.tcl >@ stdout 2>@ stderr
    set input $output
}
