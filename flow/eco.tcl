# ECO stage on the routed database
source flow/lib/common.tcl
source flow/lib/backend.tcl
source flow/lib/eco.tcl
source flow/$::level/setup.tcl

read_db $::build/5_2_route.odb
if {$hold_repair_corner eq ""} {
    load_libraries 0
    set eco_checks {setup hold}
} else {
    load_libraries 0 $hold_repair_corner
    set eco_checks hold
}
set ::clock_tree_built 1
read_flow_constraints
set_parasitic_estimates
set_dont_use $place_dont_use
set_thread_count $route_threads

# Time the routed layout
eco_extract $::build/5_2_route.odb $::build/5_3_eco_before.spef
report_stage_timing 5_3_eco_before

# Repair what the extracted layout misses, and route the changes
if {[eco_repair_timing $eco_setup_margin $eco_hold_margin $eco_checks]} {
    set_routing_layers -signal M2-$route_max_layer -clock M4-$route_max_layer

    eco_detailed_route $::reports/5_3_eco_drc.rpt
    report_route_violations 5_3_eco
    if {[drt::detailed_route_num_drvs] > 0} {
        error "5_3_eco: the detailed router left violations"
    }
}

check_placement -verbose
report_cells 5_3_eco
write_stage 5_3_eco
