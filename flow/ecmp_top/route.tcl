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
set delay_master [[ord::get_db] findMaster [lindex $cts_buffers 0]]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "ecmp_partition"} continue
    set name [$inst getName]
    for {set count 0} {$count < 8} {incr count} {
        estimate_parasitics -global_routing
        sta::worst_slack_cmd max
        set top_mean [mean_clock_arrival_at $top_registers ss]
        set registers [expr {[lindex [dict get [clock_pin_arrival [get_pins $name/core_clk]] ss] 1] + $partition_insertion}]
        if {$top_mean - $registers < 15.0} break

        # Put a buffer ahead of the partition's clock buffer, beside it. The resizer's insert_buffer
        # crashes here (SIGFPE in its legalization), so the netlist is edited directly.
        set clock_buffer [[[[$inst findITerm core_clk] getNet] getFirstOutput] getInst]
        set input [$clock_buffer findITerm A]
        set feed [$input getNet]
        set delay [odb::dbInst_create $block $delay_master ${name}_clock_delay_$count]
        set net [odb::dbNet_create $block ${name}_clock_delay_$count]
        $net setSigType CLOCK
        $input disconnect
        $input connect $net
        [$delay findITerm A] connect $feed
        [$delay findITerm Y] connect $net
        $delay setLocation {*}[$clock_buffer getLocation]
        $delay setPlacementStatus PLACED
    }
    puts [format "clock: %s registers at %.1f ps against the top's mean of %.1f ps at SS, %d delay buffers" \
        $name $registers $top_mean $count]
}

# Route the new clock nets, so that the repairs read a routed estimate of every net
global_route -end_incremental
global_route -start_incremental
estimate_parasitics -global_routing
