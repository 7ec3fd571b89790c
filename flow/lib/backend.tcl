# Flow library from the clock tree on

# Stages from the clock tree on leave scan_en free for hold, so that shift paths get hold repair.
# Its setup paths at the functional rate are not real in either mode, because shift runs at 100 MHz.
proc read_flow_constraints {} {
    read_constraints
    unset_case_analysis [get_ports scan_en]
    set_false_path -setup -from [get_ports scan_en]
}

# Early and late arrival of the rising clock edge at a clock pin, in ps, as {corner {early late}}
proc clock_pin_arrival {pin} {
    set vertex [lindex [$pin vertices] 0]
    set found {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop} [$path tag] -> corner clock]} continue
            set time [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]]
            set index [expr {$side eq "min" ? 0 : 1}]
            if {![dict exists $found $corner]} {
                dict set found $corner [list $time $time]
            }
            set pair [dict get $found $corner]
            set bound [expr {$side eq "min" ? min($time, [lindex $pair 0]) : max($time, [lindex $pair 1])}]
            dict set found $corner [lreplace $pair $index $index $bound]
        }
        $paths finish
    }
    return $found
}

# Insertion delay and skew at the registers and at the macro clock pins, midway between early and late
proc report_clock_tree {stage} {
    # Path iterators need arrivals that are up to date
    sta::worst_slack_cmd max
    set report [open $::reports/${stage}_clock.txt w]
    set macro_pins {}
    foreach inst [get_cells -hierarchical *] {
        if {![[[sta::sta_to_db_inst $inst] getMaster] isBlock]} continue
        foreach pin [get_pins -of_objects $inst -filter "direction==input"] {
            if {[sta::is_clock $pin]} {
                lappend macro_pins $pin
            }
        }
    }
    foreach {group pins} [list registers [all_registers -clock_pins] macros $macro_pins] {
        set spans {}
        foreach pin $pins {
            dict for {corner pair} [clock_pin_arrival $pin] {
                set middle [expr {([lindex $pair 0] + [lindex $pair 1]) / 2}]
                if {![dict exists $spans $corner]} {
                    dict set spans $corner [list $middle $middle 0.0 0]
                }
                lassign [dict get $spans $corner] least most sum count
                dict set spans $corner [list [expr {min($least, $middle)}] [expr {max($most, $middle)}] \
                    [expr {$sum + $middle}] [expr {$count + 1}]]
            }
        }
        dict for {corner span} $spans {
            lassign $span least most sum count
            set line [format "%s %s %s: %d pins, insertion %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
                $stage $corner $group $count $least $most [expr {$sum / $count}] [expr {$most - $least}]]
            puts "clock: $line"
            puts $report $line
        }
    }
    close $report
}

# Global route, then stop on any overflow once its report is written
proc route_globally {stage args} {
    utl::teeStringBegin
    global_route -allow_congestion {*}$args
    set log [utl::teeStringEnd]
    set overflow ""
    foreach line [split $log "\n"] {
        if {[regexp {^Total\s.*\s(\d+)\s*$} $line -> total]} {
            set overflow $total
        }
    }
    if {$overflow eq ""} {
        error "$stage: no congestion report in the global router's log"
    }
    puts "flow: $stage: global route overflow $overflow"
    set handle [open $::reports/${stage}_overflow.txt w]
    puts $handle "overflow $overflow"
    close $handle
    if {$overflow > 0} {
        error "$stage: global route left $overflow overflow"
    }
}

# Markers left by the detailed router
proc report_route_violations {stage} {
    set markers [drt::detailed_route_num_drvs]
    puts "flow: $stage: $markers routing violations"
    set handle [open $::reports/${stage}_violations.txt w]
    puts $handle "violations $markers"
    close $handle
}

# Take the clock pins of macros behind a clock gate off the gated net, so that the tree builder
# builds no macro tree with delay buffers around them
proc detach_gated_macro_clocks {} {
    set detached {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net eq "NULL" || ![$term isInputSignal]} continue
            foreach driver [$net getITerms] {
                set gate [$driver getInst]
                if {[$driver isOutputSignal] && [string match ICG* [[$gate getMaster] getName]]} {
                    lappend detached [list $term $net $gate]
                    $term disconnect
                    break
                }
            }
        }
    }
    puts "clock: [llength $detached] macro clock pins taken off their gates for the tree"
    return $detached
}

# Put the macro clock pins back, and hang each of their gates on the register tree some levels above
# the leaves, where the gate's own delay brings the macro level with the registers. The gates are
# sized up, because a macro clock pin is 25 fF.
proc attach_macro_clocks {detached gate_master levels} {
    set block [ord::get_db_block]

    # Nets of the tree that drive leaf buffers
    set leaf_drivers {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        foreach term [$net getITerms] {
            if {[$term isInputSignal] && [regexp {^(SDF|DFF)} [[[$term getInst] getMaster] getName]]} {
                foreach driver [$net getITerms] {
                    if {[$driver isOutputSignal]} {
                        dict set leaf_drivers [[$driver getInst] getName] [$driver getInst]
                    }
                }
                break
            }
        }
    }
    set drivers $leaf_drivers
    for {set level 0} {$level < $levels} {incr level} {
        set branches {}
        set next_drivers {}
        dict for {name buffer} $drivers {
            set input [[$buffer findITerm A] getNet]
            if {$input eq "NULL"} continue
            dict set branches [$input getName] $input
            foreach driver [$input getITerms] {
                if {[$driver isOutputSignal] && [[$driver getInst] findITerm A] ne "NULL"} {
                    dict set next_drivers [[$driver getInst] getName] [$driver getInst]
                }
            }
        }
        set drivers $next_drivers
    }

    set gates {}
    foreach entry $detached {
        lassign $entry term net gate
        $term connect $net
        dict set gates [$gate getName] $gate
    }
    dict for {name gate} $gates {
        lassign [$gate getLocation] gate_x gate_y
        set domain [clock_gate_above [[$gate findITerm CLK] getNet]]
        set best ""
        set best_distance 0
        dict for {branch_name branch} $branches {
            # Stay below the same gate, so that the macro keeps its own clock and enable
            if {[clock_gate_above $branch] ne $domain} continue
            foreach driver [$branch getITerms] {
                if {![$driver isOutputSignal]} continue
                lassign [[$driver getInst] getLocation] x y
                set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
                if {$best eq "" || $distance < $best_distance} {
                    set best $branch
                    set best_distance $distance
                }
            }
        }
        set clock_term [$gate findITerm CLK]
        $clock_term disconnect
        $clock_term connect $best
        $gate swapMaster [[ord::get_db] findMaster $gate_master]
    }
    puts "clock: [llength $detached] macro clock pins back on their gates, [dict size $gates] gates on [dict size $branches] branches of the register tree"
}

# Move a cell to the median of the registers on its output net, when that lies min_distance um or
# more away. With every_load set, a net that drives anything besides registers leaves the cell in
# place. Returns 1 when the cell moved.
proc move_to_register_median {inst net min_distance every_load} {
    set xs {}
    set ys {}
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} continue
        set sink [$term getInst]
        if {![regexp {^(SDF|DFF)} [[$sink getMaster] getName]]} {
            if {$every_load} {
                return 0
            }
            continue
        }
        lassign [$sink getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    if {![llength $xs]} {
        return 0
    }
    set x [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
    set y [lindex [lsort -integer $ys] [expr {[llength $ys] / 2}]]
    lassign [$inst getLocation] old_x old_y
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    if {abs($x - $old_x) + abs($y - $old_y) < $min_distance * $dbu} {
        return 0
    }
    $inst setLocation $x $y
    return 1
}

# Move each clock gate to the median of its registers before the tree is built, so that its branch
# starts among its registers rather than beside its enable logic
proc place_clock_gates_at_registers {min_distance} {
    set moved 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm GCLK] getNet]
        if {$net ne "NULL"} {
            incr moved [move_to_register_median $inst $net $min_distance 0]
        }
    }
    puts "clock: $moved clock gates moved to the median of their registers"
}

# Move each clock buffer that drives registers alone to the median of its registers. For a gated
# branch of a few dozen registers the tree builder leaves the leaf buffers at its branch points, up
# to 50 um from their registers, and those leaf wires broke the clock slew limit once routed.
proc place_leaf_buffers_at_registers {min_distance} {
    set moved 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm Y] getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            incr moved [move_to_register_median $inst $net $min_distance 1]
        }
    }
    puts "clock: $moved leaf buffers moved to the median of their registers"
}

# Build the tree with the macro clock gates off it, then hang them back on the register tree, the
# given number of levels above the leaves. Returns the detached gates, for later balancing.
proc build_clock_tree {macro_levels} {
    set macro_clocks [detach_gated_macro_clocks]
    place_clock_gates_at_registers 10.0
    clock_tree_synthesis \
        -root_buf $::cts_root_buffer \
        -buf_list $::cts_buffers \
        -sink_clustering_enable \
        -sink_clustering_size $::cts_cluster_size \
        -sink_clustering_max_diameter $::cts_cluster_diameter \
        -dont_use_dummy_load \
        -repair_clock_nets
    place_leaf_buffers_at_registers 10.0
    attach_macro_clocks $macro_clocks ICGx4_ASAP7_75t_R $macro_levels
    return $macro_clocks
}

# Mean rising-edge arrival at a list of clock pins at one corner, in ps
proc mean_clock_arrival_at {pins corner} {
    set sum 0.0
    set count 0
    foreach pin $pins {
        set arrival [clock_pin_arrival $pin]
        if {![dict exists $arrival $corner]} continue
        lassign [dict get $arrival $corner] early late
        set sum [expr {$sum + ($early + $late) / 2}]
        incr count
    }
    return [expr {$count ? $sum / $count : ""}]
}

# The clock gate above a net of the tree, through its buffers, or "" below the root
proc clock_gate_above {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        if {[string match ICG* [[$driver getMaster] getName]]} {
            return [$driver getName]
        }
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# Move a tree input up the chain of single-load buffers in front of it by about shift ps, and
# remove the buffers that are left without a load
proc shorten_delay_chain {term shift corner} {
    set chain [list [$term getNet]]
    while 1 {
        set net [lindex $chain end]
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || [llength [$net getITerms]] != 2} break

        # Stop below a net that a port drives, which has no buffer output to measure
        set upstream [[$driver findITerm A] getNet]
        if {[$upstream getFirstOutput] eq "NULL"} break
        lappend chain $upstream
    }
    set times {}
    foreach net $chain {
        set driver [lindex [lmap candidate [$net getITerms] {expr {[$candidate isOutputSignal] ? $candidate : [continue]}}] 0]
        set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
        lappend times [lindex [dict get [clock_pin_arrival $pin] $corner] 1]
    }
    set best 0
    for {set index 1} {$index < [llength $chain]} {incr index} {
        if {abs([lindex $times 0] - [lindex $times $index] - $shift) < abs([lindex $times 0] - [lindex $times $best] - $shift)} {
            set best $index
        }
    }
    if {$best == 0} {
        return 0
    }
    set net [$term getNet]
    $term disconnect
    $term connect [lindex $chain $best]
    for {set index 0} {$index < $best} {incr index} {
        set driver [[lindex [$net getITerms] 0] getInst]
        set next_net [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $next_net
    }
    return $best
}

# The input of the first buffer below the delay chain that feeds a register, or "" without one
proc chain_end_above {inst} {
    set term [$inst findITerm CLK]
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$term getNet]
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            return ""
        }
        if {[string match delaybuf_* [$driver getName]]} {
            return $term
        }
        set term [$driver findITerm A]
    }
    return ""
}

# Cut the tree builder's delay chains where they overshoot: the plain register tree against the
# registers of the hardened blocks (their clock pin plus the insertion of their view), then each
# gated branch against the plain tree
proc balance_clock_branches {corner block_insertion} {
    set block [ord::get_db_block]
    set_propagated_clock [all_clocks]
    for {set round 0} {$round < 2} {incr round} {
        set plain {}
        set plain_insts {}
        set gated {}
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master isBlock] || ![regexp {^(SDF|DFF)} [$master getName]]} continue
            set gate [clock_gate_above [[$inst findITerm CLK] getNet]]
            set pin [get_pins [$inst getName]/CLK]
            if {$gate eq ""} {
                lappend plain $pin
                lappend plain_insts $inst
            } else {
                dict lappend gated $gate $pin
            }
        }
        estimate_parasitics -placement
        sta::worst_slack_cmd max
        set plain_mean [mean_clock_arrival_at $plain $corner]
        set target $plain_mean
        set block_means {}
        foreach inst [$block getInsts] {
            if {![[$inst getMaster] isBlock] || ![dict exists $block_insertion [[$inst getMaster] getName]]} continue
            foreach term [$inst getITerms] {
                set pin [get_pins [$inst getName]/[[$term getMTerm] getName]]
                if {[$term isInputSignal] && [sta::is_clock $pin]} {
                    lappend block_means [expr {[lindex [dict get [clock_pin_arrival $pin] $corner] 1] + [dict get $block_insertion [[$inst getMaster] getName]]}]
                }
            }
        }
        if {[llength $block_means]} {
            set target [expr {[tcl::mathop::+ {*}$block_means] / [llength $block_means]}]
        }
        puts [format "clock: round %d, plain tree %.1f ps, target %.1f ps" $round $plain_mean $target]

        # The plain tree, through the chain above its first register
        if {$plain_mean - $target > 10.0} {
            set term [chain_end_above [lindex $plain_insts 0]]
            if {$term ne ""} {
                set cut [shorten_delay_chain $term [expr {$plain_mean - $target}] $corner]
                puts [format "clock: plain tree %.1f ps late, %d delay buffers cut" [expr {$plain_mean - $target}] $cut]
            }
        }
        dict for {name pins} $gated {
            set late [expr {[mean_clock_arrival_at $pins $corner] - $target}]
            if {$late > 10.0} {
                set cut [shorten_delay_chain [[$block findInst $name] findITerm CLK] $late $corner]
                puts [format "clock: gate %s %.1f ps late, %d delay buffers cut" $name $late $cut]
            }
        }
    }
}

# Count and mean insertion of a hardened block's registers behind its clock pin at SS, from the block's clock report
proc block_registers {report} {
    set handle [open $report]
    set text [read $handle]
    close $handle
    if {![regexp {registers: (\d+) pins, insertion \S+ to \S+ ps, mean (\S+) ps} $text -> count insertion]} {
        error "no register insertion in $report"
    }
    return [dict create count $count insertion $insertion]
}

# Delay or advance each hardened block's clock pin by whole buffers, until its registers (the pin's
# arrival midway between early and late, plus the block's own insertion) sit within early and late of the mean of the level's own
# registers, which the port budgets count from. The buffers go in front of the pin's own clock buffer.
# With no estimate given, the session's parasitics (an extraction) stay as they are. Given the
# number of a block's own registers, the mean counts those of every block too.
proc balance_block_clock_pins {master insertion corner early late delay_cell estimate {block_registers 0}} {
    set block [ord::get_db_block]
    set registers {}
    foreach inst [$block getInsts] {
        if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
            lappend registers [get_pins [$inst getName]/CLK]
        }
    }
    if {$estimate ne ""} {
        estimate_parasitics $estimate
    }
    sta::worst_slack_cmd max
    set mean [mean_clock_arrival_at $registers $corner]
    if {$block_registers > 0} {
        set sum [expr {$mean * [llength $registers]}]
        set count [llength $registers]
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] ne $master} continue
            set arrival [mean_clock_arrival_at [get_pins [$inst getName]/core_clk] $corner]
            set sum [expr {$sum + $block_registers * ($arrival + $insertion)}]
            incr count $block_registers
        }
        puts [format "clock: mean of %.1f ps at %s over the level's registers, %.1f ps with those of its blocks" $mean $corner [expr {$sum / $count}]]
        set mean [expr {$sum / $count}]
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        set name [$inst getName]
        set added 0
        set removed 0
        for {set step 0} {1} {incr step} {
            set offset [expr {[mean_clock_arrival_at [get_pins $name/core_clk] $corner] + $insertion - $mean}]
            if {$step == 8} break
            set clock_buffer [[[[$inst findITerm core_clk] getNet] getFirstOutput] getInst]
            set input [$clock_buffer findITerm A]
            set driver [[$input getNet] getFirstOutput]
            if {$offset < -$early} {
                set index 0
                while {[$block findInst ${name}_clock_delay_$index] ne "NULL"} {
                    incr index
                }
                insert_buffer -buffer_cell $delay_cell -load_pins [get_pins [$clock_buffer getName]/A] \
                    -buffer_name ${name}_clock_delay_$index -net_name ${name}_delayed_clock_$index
                incr added
            } elseif {$offset > $late && $driver ne "NULL" && [string match ${name}_clock_delay_* [[$driver getInst] getName]]} {
                # Take out the delay buffer right in front of the clock buffer, through the resizer,
                # because its parasitics go inconsistent (EST-0104) when odb removes a cell
                remove_buffers [get_cells [[$driver getInst] getName]]
                incr removed
            } else {
                break
            }
            if {$estimate ne ""} {
                estimate_parasitics $estimate
            }
            sta::worst_slack_cmd max
        }
        puts [format "clock: %s registers %+.1f ps from the mean of %.1f ps at %s, %d delay buffers added, %d removed" \
            $name $offset $mean $corner $added $removed]
    }
}

# Hang a clock gate or register that stays early or late on the net of its own clock nearby whose
# arrival suits the given corners best. The tree's chains scale unlike a gate's own tree, and a
# register that shares a gate's early net misses the port skew target.
proc hang_on_nearby_net {gate lates reach} {
    lassign [$gate getLocation] gate_x gate_y
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set term [$gate findITerm CLK]
    set domain [clock_gate_above [$term getNet]]
    set now [clock_pin_arrival [get_pins [$gate getName]/CLK]]
    set best ""
    set best_error [tcl::mathfunc::max {*}[lmap late [dict values $lates] {expr {abs($late)}}]]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK" || [clock_gate_above $net] ne $domain} continue
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal] || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
            lassign [[$driver getInst] getLocation] x y
            if {(abs($x - $gate_x) + abs($y - $gate_y)) > $reach * $dbu} continue
            set arrival [clock_pin_arrival [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]]
            set error 0.0
            dict for {corner late} $lates {
                if {![dict exists $arrival $corner]} {
                    set error 1e9
                    continue
                }
                set wanted [expr {[lindex [dict get $now $corner] 1] - $late}]
                set error [expr {max($error, abs($wanted - [lindex [dict get $arrival $corner] 1]))}]
            }
            if {$error < $best_error} {
                set best $net
                set best_error $error
            }
        }
    }
    if {$best ne ""} {
        $term disconnect
        $term connect $best
        puts [format "clock: %s hung on %s, %.1f ps from the wanted arrival" [$gate getName] [$best getName] $best_error]
    }
}

# Delay the scan enable at the root of its buffer tree, before its first fanout, until every scan
# enable pin holds the margin. The hold misses at these pins come from registers clocked after the
# mean arrival that the port budget counts from, and one delay at the root serves them all, where
# the resizer would put buffers in front of each late pin. The port gets a first buffer in any case,
# because the resizer neither buffers nor repairs a net that a port drives.
proc delay_scan_enable {port delay_cell margin limit} {
    set block [ord::get_db_block]
    set net [[$block findBTerm $port] getNet]
    lassign [[$block findBTerm $port] getFirstPinLocation] found x y
    set location [list $x $y]
    set added 0
    while 1 {
        set loads {}
        foreach term [$net getITerms] {
            if {![$term isOutputSignal]} {
                lappend loads $term
            }
        }
        if {[llength $loads] != 1 || ![string match ${port}_delay_* [[[lindex $loads 0] getInst] getName]]} break
        set root [[lindex $loads 0] getInst]
        set location [$root getLocation]
        set net [[$root findITerm Y] getNet]
    }
    while 1 {
        sta::worst_slack_cmd max
        set path [lindex [find_timing_paths -from [get_ports $port] -path_delay min -group_path_count 1 -sort_by_slack] 0]
        set slack [get_property $path slack]
        if {[$net getBTerms] eq "" && ($slack >= $margin || $added >= $limit)} break
        set load_pins {}
        foreach term [$net getITerms] {
            if {![$term isOutputSignal]} {
                lappend load_pins [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
            }
        }
        set index 0
        while {[$block findInst ${port}_delay_$index] ne "NULL"} {
            incr index
        }
        set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $delay_cell -load_pins $load_pins \
            -buffer_name ${port}_delay_$index -net_name ${port}_delayed_$index]]
        $buffer setLocation {*}$location
        set net [[$buffer findITerm Y] getNet]
        estimate_parasitics -placement
        incr added
    }
    puts [format "clock: %s delayed by %d more buffers at its root, worst hold slack %.1f ps at %s" \
        $port $added $slack [get_full_name [get_property $path endpoint]]]
}

# Upsize the driver of each clock tree net whose loads read more slew than the limit, one size at a
# time. The tree builder sizes its buffers for the load that it expects, and a branch that takes the
# macro clock gates or a long wire comes out slow and late.
proc upsize_clock_drivers {limit sizes} {
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set upsized 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        set size [lsearch -exact $sizes [[$inst getMaster] getName]]
        if {$size < 0} continue
        set loads {}
        foreach term [$net getITerms] {
            if {[$term isInputSignal]} {
                lappend loads [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
            }
        }
        set before [tcl::mathfunc::max 0.0 {*}[lmap pin $loads {get_property $pin slew_max}]]
        set worst $before
        while {$worst > $limit && $size < [llength $sizes] - 1} {
            incr size
            replace_cell [get_cells [$inst getName]] [lindex $sizes $size]
            set worst [tcl::mathfunc::max 0.0 {*}[lmap pin $loads {get_property $pin slew_max}]]
        }
        if {$worst != $before} {
            incr upsized
        }
    }
    puts "clock: $upsized clock drivers upsized for a slew of at most $limit ps at their loads"
}

# Repair hold with the kit's hold delay cells, then with the plain hold buffer where a delay cell
# would break setup. The platform bars every *xp* cell, the delay cells HB1xp67 to HB4xp67 among
# them, so the resizer took BUFx2 for every hold buffer. At FF with a 1 fF load and a 15 ps input
# edge, HB4xp67 gives 41 ps for 0.102 um2 where BUFx2 gives 15 ps for 0.073 um2 (SS: 80 and 26 ps),
# and the resizer picks the cell with the most delay for its area. The delay cells are barred again
# afterwards, so that no other repair uses them.
proc repair_hold {margin buffer_percent} {
    set options [list -hold -hold_margin $margin -setup_margin $::hold_setup_margin -max_buffer_percent $buffer_percent]
    unset_dont_use $::hold_delay_cells
    repair_timing {*}$options
    set_dont_use $::hold_delay_cells
    repair_timing {*}$options
}
