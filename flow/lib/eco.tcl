# Routed database ECO

# Extract the routed layout and annotate the loaded corners. Extraction runs in a session of its own,
# because it drops the router's patches, and the ECO's detailed route would then redo every net.
proc eco_extract {database spef} {
    exec env DATABASE=$database SPEF=$spef openroad -no_init -exit flow/lib/extract.tcl >@ stdout 2>@ stderr
    foreach corner $::loaded_corners {
        read_spef -corner $corner $spef
    }
}

proc eco_cell_state {inst} {
    return [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Delay each register leaf of core_clk that the routed tree brings early, until its registers sit
# within the tolerance of a floor: the mean of the leaves less the window, or the latest clock pin
# of the level's own registers less the spread, whichever is later. The tree is balanced
# on estimates, and the routed clock of the top's west column came up to 90 ps earlier than its
# neighbours. Every leaf is measured on the extraction before anything changes, and the delay is a
# copy of the leaf's buffer behind it, so that the trunk net above the leaf keeps its wires and
# loads. In front of the leaf, a delay buffer took the trunk's load off, its wires were routed
# again, and a shared trunk net came out faster: in relV the leaves behind net7280 came out 5 ps
# later for a buffer that the session had counted 22 ps, and its sibling leaf_103, which the
# session read on an estimate once net7280 had changed, 9 ps earlier.
proc eco_plan_register_leaves {corner window spread excluded_gates} {
    set block [ord::get_db_block]
    set leaves [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
        set pins {}
        foreach term [$net getITerms] {
            if {[regexp {^(SDF|DFF)} [[[$term getInst] getMaster] getName]]} {
                lappend pins [get_pins [[$term getInst] getName]/CLK]
            }
        }
        if {![llength $pins]} continue

        # Leave out the leaves below the given gates, which follow a clock of their own
        set gate [clock_gate_above $net]
        while {$gate ne "" && $gate ni $excluded_gates} {
            set gate [clock_gate_above [[[$block findInst $gate] findITerm CLK] getNet]]
        }
        if {$gate ne ""} continue
        dict set leaves [[$driver getInst] getName] $pins
    }

    # Leave out a leaf that hangs below another leaf, because it moves with that leaf. Measured
    # before its parent was delayed, the port registers' clock delay buffers under leaf_105 were
    # delayed once more on their own, came out 35 ps past the latest own register and raised the
    # second clock pass's floor (run relAA).
    set nested {}
    foreach buffer [dict keys $leaves] {
        foreach term [[$block findInst $buffer] getITerms] {
            if {![$term isInputSignal] || [$term getNet] eq "NULL"} continue
            set parent [[$term getNet] getFirstOutput]
            if {$parent ne "NULL" && [dict exists $leaves [[$parent getInst] getName]]} {
                lappend nested $buffer
            }
        }
    }
    foreach buffer $nested {
        dict unset leaves $buffer
    }

    sta::worst_slack_cmd max
    set registers [dict get [eco_own_clock_pins] registers]
    set latest [tcl::mathfunc::max {*}[lmap pin $registers {mean_clock_arrival_at [list $pin] $corner}]]
    set target [mean_clock_arrival_at [concat {*}[dict values $leaves]] $corner]
    set floor [expr {max($target - $window, $latest - $spread)}]
    set arrivals [dict map {buffer pins} $leaves {mean_clock_arrival_at $pins $corner}]
    puts [format "eco: %d register leaves (%d below another left out), mean %.1f ps, latest own register %.1f ps, floor %.1f ps at %s" \
        [dict size $leaves] [llength $nested] $target $latest $floor $corner]
    return [dict create leaves $leaves arrivals $arrivals latest $latest floor $floor]
}

# The clock pins of the level's own registers, and the clock gates of macros other than hardened
# blocks with the macro pin that each drives
proc eco_own_clock_pins {} {
    set registers {}
    set gates [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[regexp {^(SDF|DFF)} [$master getName]]} {
            lappend registers [get_pins [$inst getName]/CLK]
            continue
        }
        if {![$master isBlock] || [$master getName] in $::eco_hold_block_masters} continue
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net eq "NULL" || ![$term isInputSignal]} continue
            set driver [$net getFirstOutput]
            if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
                dict set gates [[$driver getInst] getName] [get_pins [$inst getName]/[[$term getMTerm] getName]]
            }
        }
    }
    return [dict create registers $registers gates $gates]
}

# Delay the leaves of the plan that sit more than the tolerance below its floor, by copies of
# their own buffer behind them, and measure each leaf again after each copy
proc eco_balance_register_leaves {plan corner tolerance} {
    set block [ord::get_db_block]
    set floor [dict get $plan floor]
    set delayed 0
    set added 0
    dict for {buffer pins} [dict get $plan leaves] {
        set arrival [dict get $plan arrivals $buffer]
        set before $arrival
        set count 0
        while {$count < 4 && $floor - $arrival > $tolerance} {
            set net [[sta::sta_to_db_pin [lindex $pins 0]] getNet]
            set driver [[$net getFirstOutput] getInst]
            set loads [lmap term [$net getITerms] {
                expr {[$term isInputSignal] ? [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]] : [continue]}
            }]
            set index 0
            while {[$block findInst ${buffer}_delay_$index] ne "NULL"} {
                incr index
            }
            set inserted [insert_buffer -buffer_cell [[$driver getMaster] getName] -load_pins $loads \
                -buffer_name ${buffer}_delay_$index -net_name ${buffer}_delayed_$index]
            [sta::sta_to_db_inst $inserted] setLocation {*}[[$block findInst $buffer] getLocation]
            sta::worst_slack_cmd max
            set arrival [mean_clock_arrival_at $pins $corner]
            incr count
        }
        if {$count} {
            puts [format "eco: leaf %s delayed by %d copies, %.1f to %.1f ps against the floor of %.1f ps" $buffer $count $before $arrival $floor]
            incr delayed
            incr added $count
        }
    }
    puts "eco: [dict size [dict get $plan leaves]] register leaves, $delayed delayed by $added buffers"
}

# Hang each macro clock gate whose macro the routed tree clocks more than the window after the
# level's own registers on the clock net nearby that brings it nearest their mean. Returns the nets
# that lost or gained the gate. The resizer stops on any later change of its own in the session
# (EST-0104), so this runs after the pass's repairs, and the next pass extracts the new wires.
proc eco_hang_macro_clock_gates {corner window reach} {
    set block [ord::get_db_block]
    set own [eco_own_clock_pins]
    sta::worst_slack_cmd max
    set target [mean_clock_arrival_at [dict get $own registers] $corner]
    set nets {}
    dict for {name pin} [dict get $own gates] {
        set gate [$block findInst $name]
        set late [expr {[mean_clock_arrival_at [list $pin] $corner] - $target}]
        puts [format "eco: %s clocked %.1f ps after the own registers' mean of %.1f ps at %s" [get_full_name $pin] $late $target $corner]
        if {$late <= $window} continue
        set before [[$gate findITerm CLK] getNet]
        hang_on_nearby_net $gate [dict create $corner $late] $reach
        set after [[$gate findITerm CLK] getNet]
        if {$after ne $before} {
            lappend nets $before $after
        }
    }
    return $nets
}

# Upsize the driver of each clock net whose sinks read more slew than the limit, one size at a time.
# Port registers hung on nearby leaves stretch a few leaves past the tree builder's cluster diameter,
# and their farthest clock pins read up to 64.4 ps at TT in the sign-off of 8832371.
proc eco_upsize_clock_drivers {limit sizes} {
    set block [ord::get_db_block]
    set upsized 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        set size [lsearch -exact $sizes [[$inst getMaster] getName]]
        if {$size < 0} continue
        # Judge the clock pins of registers and macros only. The trunk's long wires reach
        # buffer inputs at up to 300 ps, which a larger driver hardly changes.
        set sinks {}
        foreach term [$net getITerms] {
            set master [[$term getInst] getMaster]
            if {[$term getIoType] eq "INPUT" && ([$master isBlock] || [regexp {^(SDF|DFF)} [$master getName]])} {
                lappend sinks [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
            }
        }
        if {![llength $sinks]} continue
        set before [clock_sink_slew $sinks]
        set worst $before
        while {$worst > $limit && $size < [llength $sizes] - 1} {
            incr size
            replace_cell [get_cells [$inst getName]] [lindex $sizes $size]
            set worst [clock_sink_slew $sinks]
        }
        if {$worst != $before} {
            puts [format "eco: %s now %s, clock slew %.1f ps, was %.1f ps" [$inst getName] [lindex $sizes $size] $worst $before]
            incr upsized
        }
    }
    puts "eco: $upsized clock drivers upsized for a slew of at most $limit ps"
}

proc clock_sink_slew {pins} {
    sta::worst_slack_cmd max
    set worst 0.0
    foreach pin $pins {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}

# How much later the top's own registers are clocked, on average, than every register with the
# partitions' included, whose mean flat timing counts the port budgets from (0 where they are
# earlier). The top's constraints count from its own registers alone, so flat timing reads every
# path from an input that much worse than the top's own sign-off does. A partition counts at the
# midpoint of its clock pin's early and late arrival plus the mean insertion of its own registers.
proc eco_flat_mean_offset {corner} {
    set block [ord::get_db_block]
    sta::worst_slack_cmd max
    set registers {}
    foreach inst [$block getInsts] {
        if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
            lappend registers [get_pins [$inst getName]/CLK]
        }
    }
    set top_mean [mean_clock_arrival_at $registers $corner]
    set report [string map [list views_ss_ views_${corner}_] $::partition_clock_report]
    set partition [block_registers $report]
    set sum [expr {$top_mean * [llength $registers]}]
    set count [llength $registers]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "ecmp_partition"} continue
        set arrival [mean_clock_arrival_at [get_pins [$inst getName]/core_clk] $corner]
        set sum [expr {$sum + [dict get $partition count] * ($arrival + [dict get $partition insertion])}]
        incr count [dict get $partition count]
    }
    set offset [expr {max(0.0, $top_mean - $sum / $count)}]
    puts [format "eco: mean clock arrival at %s %.1f ps over the top's registers, %.1f ps with the partitions', %.1f ps apart" \
        $corner $top_mean [expr {$sum / $count}] $offset]
    return $offset
}

# The hold target of the paths from a data input into the top's own registers: the given margin
# against the top's own mean, and the own margin against the mean of every register, which sits
# eco_flat_mean_offset earlier
proc eco_input_hold_target {corner margin own} {
    set offset [expr {[info exists ::partition_clock_report] ? [eco_flat_mean_offset $corner] : 0.0}]
    return [expr {max($margin, $own + $offset)}]
}

# The inputs that carry data: every input but the clocks, the scan enable and the port hold pass's
# control inputs (eco_port_hold_inputs)
proc eco_data_inputs {} {
    set excluded [concat scan_en [expr {[info exists ::eco_port_hold_inputs] ? $::eco_port_hold_inputs : {}}]]
    set inputs {}
    foreach port [all_inputs -no_clocks] {
        regexp {^([^\[]+)} [get_name $port] -> bus
        if {$bus ni $excluded} {
            lappend inputs $port
        }
    }
    return $inputs
}

# Delay the paths from the given inputs into the top's own registers until their hold holds the
# target, one delay cell at a time. The last pass at FF does this, because the passes at SS resize
# hold buffers on the input paths for slew and setup. Where a gate with several inputs drives the
# register, the cell goes on the gate's input pin that the path enters by, so that the other paths
# into the register keep their setup slack: the sample inputs' registers capture through a gate
# whose select is the sample's valid, which has the least setup slack at SS. Behind a buffer or an
# inverter, it goes on the register's pin, not ahead of a buffer that may feed other registers.
proc eco_repair_port_hold {target delay_cell inputs} {
    # Take the endpoints first, because a new buffer invalidates the paths found before it
    set endpoints {}
    foreach path [find_timing_paths -from $inputs -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $target] {
        lappend endpoints [list [$path pin] [get_property $path startpoint]]
    }
    set delayed 0
    foreach endpoint $endpoints {
        lassign $endpoint pin start
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
        set label [regsub -all {[^A-Za-z0-9_]} [$inst getName] _]_[get_name $pin]
        set added 0
        set load $pin
        set path [lindex [find_timing_paths -from $start -to $pin -path_delay min] 0]
        set slack [get_property $path slack]
        while {$slack < $target && $added < 6} {
            set load $pin
            set points [get_property $path points]
            if {[llength $points] >= 3} {
                set entry [get_property [lindex $points end-2] pin]
                if {[get_property $entry direction] eq "input" && ![$entry is_top_level_port]
                    && [llength [get_pins -of_objects [$entry instance] -filter "direction==input"]] > 1} {
                    set load $entry
                }
            }
            set buffer [insert_buffer -buffer_cell $delay_cell -load_pins $load \
                -buffer_name ${label}_port_hold_$added -net_name ${label}_port_hold_$added]
            [sta::sta_to_db_inst $buffer] setLocation {*}[[sta::sta_to_db_inst [$load instance]] getLocation]
            incr added
            sta::worst_slack_cmd max
            set path [lindex [find_timing_paths -from $start -to $pin -path_delay min] 0]
            set slack [get_property $path slack]
        }
        puts [format "eco: %s delayed by %d buffers at %s, hold %.1f ps from %s" [get_full_name $pin] $added \
            [get_full_name $load] $slack [get_full_name $start]]
        if {$added} {
            incr delayed
        }
    }
    puts "eco: $delayed input paths delayed"
}

# Worst hold slack from one pin to another, in ps
proc eco_hold_slack {from to} {
    return [get_property [lindex [find_timing_paths -from $from -to $to -path_delay min] 0] slack]
}

# Repair hold to the level's own margin (eco_own_hold_margin, where a level sets it), to the given
# margin the paths captured inside a hardened block, and at the registers that capture a data
# input to the given margin and to the own margin against the mean of every register, the blocks'
# included, which flat timing counts the inputs' budgets from (eco_input_hold_target). For the
# repair alone, the hold uncertainty at those clock pins is raised by the difference; the
# constraints' own uncertainty is measured on the worst path into a block first. The scan enable
# and the inputs of the port hold pass (eco_port_hold_inputs) are left to their own repairs, since
# they reach most registers.
proc eco_repair_hold {margin} {
    set own [expr {[info exists ::eco_own_hold_margin] ? $::eco_own_hold_margin : $margin}]
    set clock_pins {}
    set data_pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ni $::eco_hold_block_masters} continue
        foreach term [$inst getITerms] {
            if {![$term isInputSignal]} continue
            set pin [get_pins [$inst getName]/[[$term getMTerm] getName]]
            if {[sta::is_clock $pin]} {
                lappend clock_pins $pin
            } else {
                lappend data_pins $pin
            }
        }
    }
    set register_pins {}
    if {$margin > $own && [llength $clock_pins]} {
        set input_target [eco_input_hold_target [lindex $::loaded_corners 0] $margin $own]
        # Take the path's ends first, because a new uncertainty frees the paths found before it
        sta::worst_slack_cmd max
        set captured [dict create]
        foreach path [find_timing_paths -from [eco_data_inputs] -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $input_target] {
            set cell [get_cells -of_objects [get_property $path endpoint]]
            if {[regexp {^(SDF|DFF)} [get_property $cell ref_name]]} {
                dict set captured [get_full_name $cell] [get_pins [get_full_name $cell]/CLK]
            }
        }
        set register_pins [dict values $captured]
        set path [lindex [find_timing_paths -to $data_pins -path_delay min -group_path_count 1] 0]
        set start [get_property $path startpoint]
        set end [get_property $path endpoint]
        set with [get_property $path slack]
        set_clock_uncertainty -hold 0 [concat $clock_pins $register_pins]
        set without [eco_hold_slack $start $end]
        set uncertainty [expr {$without - $with}]
        if {$uncertainty < 0 || $uncertainty > 100} {
            error [format "eco: hold uncertainty %.1f ps measured at [get_full_name $end]" $uncertainty]
        }
        set_clock_uncertainty -hold [expr {$uncertainty + $margin - $own}] $clock_pins
        if {[llength $register_pins]} {
            set_clock_uncertainty -hold [expr {$uncertainty + $input_target - $own}] $register_pins
        }
        set raised [eco_hold_slack $start $end]
        if {abs($with - $raised - ($margin - $own)) > 0.5} {
            error [format "eco: the hold uncertainty at the blocks' clock pins moved the slack at [get_full_name $end] from %.1f to %.1f ps, not by %.1f ps" $with $raised [expr {$margin - $own}]]
        }
        puts [format "eco: hold repaired to %.1f ps, %.1f ps into %d blocks (%.1f ps of hold uncertainty at their clock pins) and %.1f ps at %d registers that capture a data input (%.1f ps), against %.1f ps in the constraints" \
            $own $margin [llength $clock_pins] [expr {$uncertainty + $margin - $own}] $input_target [llength $register_pins] \
            [expr {$uncertainty + $input_target - $own}] $uncertainty]
    } else {
        puts [format "eco: hold repaired to %.1f ps" $own]
    }
    set blocks [dict create]
    foreach pin $data_pins {
        dict set blocks [get_full_name $pin] 1
    }
    set ends 0
    set into_blocks 0
    foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $own] {
        incr ends
        if {[dict exists $blocks [get_full_name [get_property $path endpoint]]]} {
            incr into_blocks
        }
    }
    puts "eco: $ends hold endpoints under the margin, $into_blocks of them inside blocks"
    repair_hold $own $::eco_hold_buffer_percent
    if {$margin > $own && [llength $clock_pins]} {
        unset_clock_uncertainty -hold [concat $clock_pins $register_pins]
    }
}

# Repair setup. On a routed layout the resizer builds a net's buffer tree from its wires, or else
# from its global route, which the global router leaves out for a net that has wires. In the last
# pass of a clean run of 1fcf91a it could not read the wires of one net and stopped (RSZ-0074)
# with its route reaching only the load beside the driver. Take that net's wires off, route it
# globally, and repair again. Without buffer removal, because the next attempt crashed in it.
proc eco_repair_setup {setup_margin rerouted_variable} {
    upvar 1 $rerouted_variable rerouted
    set block [ord::get_db_block]
    set options {}
    for {set attempt 1} {1} {incr attempt} {
        if {![catch {tee -variable log [list repair_timing -setup -setup_margin $setup_margin -skip_gate_cloning {*}$options]} message]} {
            return
        }
        if {$attempt == 5 || ![regexp {RSZ-0074\] .* and net '([^']+)'} $log -> name]} {
            error $message
        }
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            set net [$block findNet [string map {\\ ""} $name]]
        }
        if {$net eq "NULL"} {
            error "eco: no net $name after RSZ-0074"
        }

        # Route the nets without wires, this one among them
        global_route -end_incremental
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        global_route
        global_route -start_incremental
        lappend rerouted $net
        set options -skip_buffer_removal
        puts "eco: setup repair stopped on [$net getName], whose wires it could not read, so the net is routed again"
    }
}

# Repair slew, capacitance and timing on the extracted layout, then route only what moved or changed
proc eco_repair_timing {setup_margin hold_margin {checks {setup hold}}} {
    set block [ord::get_db_block]
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [eco_cell_state $inst]
    }

    # Balance the partitions' clock pins again on the extraction. On the routed estimate u_partition3
    # sat 1.9 ps before the mean, and routed its registers came 46 ps after it, which cost three
    # hold buffers on result_ready[3] and 25.7 ps of flat setup. The mean counts the partitions'
    # registers too, as the port budgets of flat timing do: balanced to the top's registers alone,
    # u_partition3 ended 12 ps before the other partitions' mean and missed flat setup on hit
    # inputs by 2.1 ps.
    # This runs before the incremental route starts, because the global router stops (GRT-0703)
    # when the resizer merges the nets around a removed buffer, and the nets into the partitions'
    # clock buffers are routed again.
    set rewired {}
    set rerouted {}
    if {"clock" in $checks} {
        set corner [lindex $::loaded_corners 0]
        set plan [eco_plan_register_leaves $corner $::eco_leaf_window $::eco_leaf_spread $::eco_leaf_excluded_gates]
    }
    if {"clock" in $checks && [info exists ::partition_clock_report]} {
        set clock_buffers {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] eq "ecmp_partition"} {
                set clock_buffer [[[[$inst findITerm core_clk] getNet] getFirstOutput] getInst]
                dict set clock_buffers [$clock_buffer getName] [[[$clock_buffer findITerm A] getNet] getName]
            }
        }
        set partition_registers [block_registers $::partition_clock_report]
        balance_block_clock_pins ecmp_partition [dict get $partition_registers insertion] \
            [lindex $::loaded_corners 0] $::partition_clock_early $::partition_clock_late $::partition_clock_delay_cell "" \
            [dict get $partition_registers count]
        dict for {name input} $clock_buffers {
            set net [[[$block findInst $name] findITerm A] getNet]
            if {[$net getName] ne $input} {
                lappend rewired $net
            }
        }
    }

    global_route -start_incremental
    if {"clock" in $checks} {
        eco_balance_register_leaves $plan [lindex $::loaded_corners 0] $::eco_leaf_tolerance
    }

    # Repair slew and capacitance with a margin, because the final extraction after fill reads up
    # to 17 % more slew than the ECO's own (0.375 ns at sign-off on pins that the ECO left in range)
    repair_design -slew_margin 20 -cap_margin 10
    if {"setup" in $checks} {
        eco_repair_setup $setup_margin rerouted
    }
    if {"hold" in $checks} {
        eco_repair_hold $hold_margin
    }
    if {"clock_slew" in $checks} {
        eco_upsize_clock_drivers $::eco_clock_slew_limit $::eco_clock_driver_sizes
    }
    if {"port_hold" in $checks} {
        # The control inputs to the margin against the mean of every register, and the data inputs
        # to the target that the hold passes gave them
        set corner [lindex $::loaded_corners 0]
        set own [expr {[info exists ::eco_own_hold_margin] ? $::eco_own_hold_margin : $hold_margin}]
        set offset [eco_flat_mean_offset $corner]
        puts [format "eco: control inputs' hold repaired to %.1f ps" [expr {$hold_margin + $offset}]]
        eco_repair_port_hold [expr {$hold_margin + $offset}] $::eco_port_hold_delay_cell [get_ports $::eco_port_hold_inputs]
        set target [eco_input_hold_target $corner $hold_margin $own]
        puts [format "eco: data inputs' hold repaired to %.1f ps" $target]
        eco_repair_port_hold $target $::eco_port_hold_delay_cell [eco_data_inputs]
    }

    if {"clock" in $checks} {
        lappend rewired {*}[eco_hang_macro_clock_gates [lindex $::loaded_corners 0] $::eco_macro_clock_window $::eco_macro_clock_reach]
    }

    # Legalize with the unchanged cells locked, so that only new and resized cells move
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] && [dict get $before $name] eq [eco_cell_state $inst]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    # Take the wires off every net with a new, moved or resized cell
    set touched [dict create]
    set changed 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [eco_cell_state $inst]} continue
        incr changed
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] $net
            }
        }
    }

    # Reconnect a pin of each net that changed before the incremental route began, so that the
    # global router routes it again
    foreach net [concat $rewired $rerouted] {
        dict set touched [$net getName] $net
        set term [lindex [$net getITerms] 0]
        $term disconnect
        $term connect $net
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "eco: $changed cells new, moved or resized, [llength $rewired] clock nets rewired, [llength $rerouted] nets routed again for the resizer, [dict size $touched] nets to route again"
    global_route -end_incremental
    return [expr {$changed + [llength $rewired] + [llength $rerouted]}]
}

# Route the changes, and return the pins that the router found no access point for (DRT-1231) or
# "violations" when it ended with markers. The router can stop on a pin of an untouched net.
proc eco_detailed_route {drc_report} {
    set failed [catch {tee -variable log [list detailed_route -droute_end_iter 64 -output_drc $drc_report -verbose 1]} message]
    set pins [lmap {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log] {set pin}]
    if {$failed && [llength $pins] == 0} {
        error "eco: detailed route failed with $message"
    }
    if {$failed} {
        return [lsort -unique $pins]
    }
    if {[drt::detailed_route_num_drvs] > 0} {
        return violations
    }
    return {}
}

# Take the wires off the nets on the given pins, as named in the router's log
proc eco_clear_pin_nets {pins} {
    set block [ord::get_db_block]
    foreach pin $pins {
        set divider [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$divider - 1}]]]
        if {$inst eq "NULL"} {
            error "eco: no instance for pin $pin"
        }
        set net [[$inst findITerm [string range $pin [expr {$divider + 1}] end]] getNet]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        puts "eco: wires of [$net getName] taken off for $pin"
    }
}

# Take the wires off nets that end on a first-iteration worker edge inside a cell pin that the edge
# crosses. In an incremental route the worker on one side takes the pin in through that wire end but
# keeps only the access points inside its own box, and stops with DRT-1231 when they all lie on the
# other side (the SE bar of an SDFHx1, cut by the edge at x = 23.94 um, in three builds of 43e0838).
proc eco_clear_worker_edge_pins {} {
    set block [ord::get_db_block]
    set grid [$block getGCellGrid]

    # Worker edges of the first iteration, seven gcells apart from the origin
    set edges {}
    foreach axis {x y} lines [list [$grid getGridX] [$grid getGridY]] {
        set positions {}
        for {set index 0} {$index < [llength $lines]} {incr index 7} {
            lappend positions [lindex $lines $index]
        }
        dict set edges $axis $positions
    }

    # Cell pin shapes that an edge cuts
    set cut_shapes [dict create]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isCore]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getWire] eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            foreach shape [$iterm getGeometries] {
                lassign $shape layer rect
                if {[$layer getType] ne "ROUTING"} continue
                foreach axis {x y} low [list [$rect xMin] [$rect yMin]] high [list [$rect xMax] [$rect yMax]] {
                    foreach edge [dict get $edges $axis] {
                        if {$edge > $low && $edge < $high} {
                            dict lappend cut_shapes [$net getName] \
                                [list [$iterm getName] [$layer getName] $axis $edge \
                                     [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
                        }
                    }
                }
            }
        }
    }

    # Wire ends on such an edge inside the pin
    set cleared 0
    dict for {name shapes} $cut_shapes {
        set net [$block findNet $name]
        set decoder [odb::dbWireDecoder]
        $decoder begin [$net getWire]
        set hit ""
        while {$hit eq "" && [set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$opcode != $odb::dbWireDecoder_POINT && $opcode != $odb::dbWireDecoder_POINT_EXT} continue
            lassign [$decoder getPoint] x y
            set layer [[$decoder getLayer] getName]
            foreach shape $shapes {
                lassign $shape pin shape_layer axis edge x_min y_min x_max y_max
                if {$shape_layer eq $layer && [set $axis] == $edge
                    && $x >= $x_min && $x <= $x_max && $y >= $y_min && $y <= $y_max} {
                    set hit "$pin at ($x, $y) on $layer"
                    break
                }
            }
        }
        if {$hit ne ""} {
            odb::dbWire_destroy [$net getWire]
            puts "eco: wires of $name taken off, because they end on a worker edge inside $hit"
            incr cleared
        }
    }
    puts "eco: [dict size $cut_shapes] nets with a cell pin cut by a worker edge, $cleared of them ending there cleared"
}

# Take every signal wire off and route the whole layout from a new global route
proc eco_route_all {stage drc_report} {
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    foreach {layer adjustment} $::route_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    route_globally $stage -congestion_iterations 50 -verbose
    detailed_route -droute_end_iter 64 -output_drc $drc_report -verbose 1
}
