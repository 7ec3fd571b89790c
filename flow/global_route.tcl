# Global route stage
source flow/lib/common.tcl
source flow/lib/backend.tcl
source flow/$::level/setup.tcl

read_db $::build/4_cts.odb
load_libraries 0
read_constraints
set_parasitic_estimates
set_dont_use $place_dont_use

# Route with the level's own layer adjustments
set_routing_layers -signal M2-$route_max_layer -clock M4-$route_max_layer
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
route_globally 5_1_grt -congestion_iterations 50 -congestion_report_file $::reports/5_1_grt_congestion.rpt -verbose

# Repair timing on the routed estimate, and route the changed nets again. The port budgets count
# from the register nearest the mean clock arrival, chosen when the constraints are read, so they
# are read once the routed estimate is in: read on bare wires, they took a quality engine register
# 100 ps after the mean, and the hit inputs read -69.9 ps.
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_flow_constraints
global_route -start_incremental
if {[file exists flow/$::level/route.tcl]} {
    source flow/$::level/route.tcl
}
repair_design
repair_timing -setup -setup_margin $route_setup_margin -repair_tns 100
repair_hold $route_hold_margin 10
detailed_placement
global_route -end_incremental -congestion_report_file $::reports/5_1_grt_incremental_congestion.rpt
estimate_parasitics -global_routing

check_placement -verbose
report_cells 5_1_grt
report_stage_timing 5_1_grt
write_stage 5_1_grt
