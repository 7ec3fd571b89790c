# ecmp_top clock balance on the routed estimate

# Delay each partition's clock until its registers come level with the mean of the top's own
# registers, which the port budgets count from. On the routed estimate that mean came 65 ps later
# than at the tree, because the gated quality bands in the west column hang on long wires.
set handle [open $partition_clock_report]
regexp {registers: \d+ pins, insertion \S+ to \S+ ps, mean (\S+) ps} [read $handle] -> partition_insertion
close $handle
set block [ord::get_db_block]
set top_registers {}
foreach inst [$block getInsts] {
    if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        lappend top_registers [get_pins [$inst getName]/CLK]
    }
}

# The resizer's buffer insertion legalizes through the detailed placer, which a session must have
# run once: without it, insert_buffer stopped the stage with SIGFPE
detailed_placement
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "ecmp_partition"} continue
    set name [$inst getName]
    for {set count 0} {$count < 8} {incr count} {
        estimate_parasitics -global_routing
        sta::worst_slack_cmd max
        set top_mean [mean_clock_arrival_at $top_registers ss]
        set registers [expr {[lindex [dict get [clock_pin_arrival [get_pins $name/core_clk]] ss] 1] + $partition_insertion}]
        if {$top_mean - $registers < 15.0} break

        set clock_buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins $name/core_clk]] -filter "direction==output"]]
        insert_buffer -buffer_cell [lindex $cts_buffers 0] -load_pins [get_pins [get_full_name $clock_buffer]/A] \
            -buffer_name ${name}_clock_delay -net_name ${name}_clock_delay
    }
    puts [format "clock: %s registers at %.1f ps against the top's mean of %.1f ps at SS, %d delay buffers" \
        $name $registers $top_mean $count]
}

