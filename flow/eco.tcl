# ECO stage on the routed database
source flow/lib/common.tcl
source flow/lib/backend.tcl
source flow/lib/eco.tcl
source flow/$::level/setup.tcl

# Run each pass in a session of its own with only its corners loaded, because a generated clock
# takes the slow latency at the fast corner when both are loaded
if {![info exists ::env(ECO_PASS)]} {
    for {set pass 0} {$pass < [llength $eco_passes]} {incr pass} {
        exec env ECO_PASS=$pass openroad -no_init -exit flow/eco.tcl >@ stdout 2>@ stderr
    }
    exit
}
set pass $::env(ECO_PASS)
lassign [lindex $eco_passes $pass] corners eco_checks
set last [expr {$pass == [llength $eco_passes] - 1}]
set stage [expr {[llength $eco_passes] > 1 ? "5_3_eco_p${pass}_[join $corners _]" : "5_3_eco"}]
set input [expr {$pass == 0 ? "$::build/5_2_route.odb" : "$::build/5_3_eco_pass[expr {$pass - 1}].odb"}]
puts "eco: pass $pass, $eco_checks at $corners, from $input"

set drc_report $::reports/${stage}_drc.rpt
set unrouted $::build/${stage}_unrouted.odb

# Route a pass's changes again in a session of its own, either with the nets on the pins that had
# no access point cleared too, or the whole layout
if {[info exists ::env(ECO_ROUTE)]} {
    read_db $unrouted
    set_thread_count $route_threads
    set_routing_layers -signal M2-$route_max_layer -clock M4-$route_max_layer
    if {$::env(ECO_ROUTE) eq "clear"} {
        eco_clear_pin_nets [split $::env(ECO_CLEAR_PINS)]
        set blocked [eco_detailed_route $drc_report]
        if {$blocked ne ""} {
            error "$stage: the route with the blocked nets cleared ended with $blocked"
        }
    } else {
        eco_route_all $stage $drc_report
    }
    set routed 1
} else {
    read_db $input
    load_libraries 0 $corners
    set_parasitic_estimates
    set_dont_use $place_dont_use
    set_thread_count $route_threads

    # Time the routed layout. Estimate every net from the placement first, so that the resizer times
    # the nets that it changes by their wires: with no estimate it fell back to wire load models
    # (EST-0027), reported setup +15.4 ps where the extraction read -3.8 ps, and its hold buffers on
    # the core_rst_n input left -9.4 ps at FF where it had reported +12.0 ps.
    estimate_parasitics -placement
    eco_extract $input $::build/${stage}_before.spef

    # Read the constraints on the extraction, since the port budgets count from the register nearest
    # the mean clock arrival at the time they are read, as in sign-off
    set ::clock_tree_built 1
    read_flow_constraints
    report_stage_timing ${stage}_before

    # Repair what the extracted layout misses, and route the changes
    set routed [eco_repair_timing $eco_setup_margin $eco_hold_margin $eco_checks]
    if {$routed} {
        set_routing_layers -signal M2-$route_max_layer -clock M4-$route_max_layer
        eco_clear_worker_edge_pins
        write_db $unrouted
        set blocked [eco_detailed_route $drc_report]

        # Route again in new sessions, because a failed route leaves its state in this one: a
        # full route here ended at once with the failed run's 671 markers
        if {$blocked ne ""} {
            puts "eco: the route of the changes ended with $blocked, so it runs again in a new session"
            set retried 0
            if {$blocked ne "violations"} {
                set retried [expr {![catch {exec env ECO_PASS=$pass ECO_ROUTE=clear ECO_CLEAR_PINS=[join $blocked " "] \
                    openroad -no_init -exit flow/eco.tcl >@ stdout 2>@ stderr}]}]
            }
            if {!$retried} {
                puts "eco: every net of $stage is routed again"
                exec env ECO_PASS=$pass ECO_ROUTE=all openroad -no_init -exit flow/eco.tcl >@ stdout 2>@ stderr
            }
            exit
        }
    }
}

if {$routed} {
    report_route_violations $stage
    if {[drt::detailed_route_num_drvs] > 0} {
        error "$stage: the detailed router left violations"
    }
}

check_placement -verbose
report_cells $stage
if {$last} {
    write_stage 5_3_eco
} else {
    write_stage 5_3_eco_pass$pass
}
