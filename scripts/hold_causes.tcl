# Hold buffers and the hold endpoints behind them, per stage and level (run record t15)
#
# Run from the project root of the build to read (its build/ is read, never written), one session
# per call, with the stage scripts' environment:
#
#   cd <checkout> && LEVEL=ecmp_partition BUILD=build/ecmp_partition KIT=build/kit \
#       PLATFORM_DIR=$FLOW_HOME/platforms/asap7 HOLD_OUT=<folder> HOLD_MODE=<mode> [HOLD_STAGE=<stage>] \
#       [HOLD_CORNER=<corner>] openroad -no_init -exit <path>/scripts/hold_causes.tcl
#
# Modes:
#   names   HOLD_STAGE=<database stem>: list the hold buffers (hold<N>, *_port_hold_*) of
#           build/LEVEL/<stem>.odb into HOLD_OUT/LEVEL/<stem>.names. The difference between two
#           consecutive stages' lists is what a stage added.
#   stage   HOLD_STAGE=4_cts | 5_1_grt | 5_3_eco (partition) | 5_3_eco_p<N> (top pass N): time the
#           stage as it timed hold before its repair and classify every endpoint below its margin
#           into HOLD_OUT/LEVEL/<stage>.endpoints (one line per endpoint and corner).
#             4_cts, 5_1_grt: the stage's output database with its estimate (placement, routed), the
#               stage's new hold buffers taken out again with remove_buffers (needs <prev>.names and
#               <stage>.names in HOLD_OUT).
#             ECO passes: the pass's input database with the pass's own extraction
#               (<stage>_before.spef) at the pass's corners, which is what the pass timed before its
#               repair; nothing is removed.
#   chains  build/LEVEL/6_final.odb: follow each chain of hold buffers forward through buffers and
#           inverters to where it ends, into HOLD_OUT/LEVEL/final_chains.txt. With HOLD_CORNER, also
#           time the final netlist at that corner (6_final.spef, the level's sign-off constraints with
#           the flow's scan_en handling) and classify the worst hold path into each chain's end pin,
#           into HOLD_OUT/LEVEL/final_<corner>.chains.
#   clock   HOLD_STAGE=<database stem> (4_cts on the placement estimate, 6_final on its extraction):
#           registers-only insertion and skew, the late tail by leaf, the split of the registers'
#           mean insertion into tree buffers, delay buffers, clock gates and wires, and each macro
#           and partition clock pin traced back to the root, into HOLD_OUT/LEVEL/<stem>_clock.txt.
#
# HOLD_THREADS (default 2) sets the thread count.

source flow/lib/common.tcl
source flow/lib/backend.tcl
source flow/lib/eco.tcl
source flow/$::level/setup.tcl
set_thread_count [expr {[info exists ::env(HOLD_THREADS)] ? $::env(HOLD_THREADS) : 2}]

set out $::env(HOLD_OUT)/$::level
file mkdir $out
set mode $::env(HOLD_MODE)
set stage [expr {[info exists ::env(HOLD_STAGE)] ? $::env(HOLD_STAGE) : ""}]

proc is_hold_buffer {name} {
    return [expr {[regexp {^hold\d+$} $name] || [regexp {_port_hold_\d+$} $name]}]
}

proc read_names {path} {
    set names {}
    if {[file exists $path]} {
        foreach line [read_list $path] {
            if {$line ne ""} {
                dict set names $line 1
            }
        }
    }
    return $names
}

# Stages whose databases follow each other, as the flow writes them
proc stage_order {} {
    if {$::level eq "ecmp_top"} {
        return {3_place 4_cts 5_1_grt 5_2_route 5_3_eco_pass0 5_3_eco_pass1 5_3_eco_pass2 5_3_eco_pass3 5_3_eco_pass4 5_3_eco_pass5 5_3_eco 6_final}
    }
    return {3_place 4_cts 5_1_grt 5_2_route 5_3_eco 6_final}
}

# ---------------------------------------------------------------------------------------------
if {$mode eq "names"} {
    read_db $::build/$stage.odb
    set handle [open $out/$stage.names w]
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[is_hold_buffer [$inst getName]]} {
            puts $handle "[$inst getName]"
            incr count
        }
    }
    close $handle
    puts "hold_causes: $::level $stage: $count hold buffers"
    exit
}

# ---------------------------------------------------------------------------------------------
# Helpers for the timed modes

# Midway arrival of the rising clock at a clock pin per corner, cached
proc mid_arrival {pin corner} {
    set key [get_full_name $pin]/$corner
    if {![info exists ::arrival_cache($key)]} {
        set value ""
        set arrivals [clock_pin_arrival $pin]
        if {[dict exists $arrivals $corner]} {
            lassign [dict get $arrivals $corner] early late
            set value [expr {($early + $late) / 2.0}]
        }
        set ::arrival_cache($key) $value
    }
    return $::arrival_cache($key)
}

# Branch of a clock pin: the driver of its net (leaf buffer, clock gate, or a port), the clock gate
# above that net, and whether the pin is a macro's
proc clock_branch {pin} {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set term [$inst findITerm [get_name $pin]]
    set net [$term getNet]
    set macro [expr {[[$inst getMaster] isBlock] ? [$inst getName] : ""}]
    if {$net eq "NULL"} {
        return [list "" "" "" $macro]
    }
    set driver [$net getFirstOutput]
    set driver_name [expr {$driver eq "NULL" ? "port" : [[$driver getInst] getName]}]
    set driver_master [expr {$driver eq "NULL" ? "" : [[[$driver getInst] getMaster] getName]}]
    set gate [clock_gate_above $net]
    return [list [$net getName] $driver_name $gate $macro $driver_master]
}

# Capture clock pin of a hold path end: the target clock path's pin, or ""
proc capture_pin {path_end} {
    set target [$path_end target_clk_path]
    if {$target eq "NULL" || $target eq ""} {
        return ""
    }
    set pin [$target pin]
    if {$pin eq "NULL" || $pin eq ""} {
        return ""
    }
    if {[$pin is_top_level_port]} {
        return ""
    }
    return $pin
}

# Launch clock pin of a path that starts at a cell output: the clock input of the start's instance
proc launch_clock_pin {start} {
    set inst [$start instance]
    foreach pin [get_pins -of_objects $inst -filter "direction==input"] {
        if {[sta::is_clock $pin]} {
            return $pin
        }
    }
    return ""
}

proc port_group {name} {
    return [regsub {\[\d+\]$} $name ""]
}

# One line describing a hold path end: class, endpoint kind, launch and capture branches, skew
proc classify {path_end corner} {
    set end [$path_end pin]
    set start_pin [get_property $path_end startpoint]
    set start_name [get_full_name $start_pin]
    set end_name [get_full_name $end]
    set slack [get_property $path_end slack]
    set end_inst ""
    set end_cell ""
    set end_kind port
    if {![$end is_top_level_port]} {
        set end_inst [sta::sta_to_db_inst [$end instance]]
        set end_cell [[$end_inst getMaster] getName]
        set pin_name [get_name $end]
        if {[[$end_inst getMaster] isBlock]} {
            set end_kind macro
        } elseif {[string match ICG* $end_cell]} {
            set end_kind gate
        } elseif {[regexp {^(SDF|DFF|DHL|DLL)} $end_cell]} {
            set end_kind $pin_name
        } else {
            set end_kind other
        }
    }
    set launch ""
    set capture [capture_pin $path_end]
    set skew ""
    set launch_branch {}
    set capture_branch {}
    if {[$start_pin is_top_level_port]} {
        set group [port_group $start_name]
        if {$group eq "scan_en"} {
            set class scan_enable
        } else {
            set class port:$group
        }
    } else {
        set launch [launch_clock_pin $start_pin]
        if {$capture ne "" && $launch ne ""} {
            set launch_time [mid_arrival $launch $corner]
            set capture_time [mid_arrival $capture $corner]
            if {$launch_time ne "" && $capture_time ne ""} {
                set skew [format %.1f [expr {$capture_time - $launch_time}]]
            }
            set launch_branch [clock_branch $launch]
            set capture_branch [clock_branch $capture]
        }
        if {$end_kind eq "SI" && [string match SDFH* $end_cell]} {
            set class scan_hop
        } elseif {$capture eq ""} {
            set class reg_to_port
        } elseif {$launch eq ""} {
            set class unclocked_start
        } elseif {[lindex $launch_branch 0] eq [lindex $capture_branch 0]} {
            set class same_leaf
        } else {
            set class branch
        }
        # Scan hops carry their leaf relation too
        if {$class eq "scan_hop" && $capture ne "" && $launch ne ""} {
            append class [expr {[lindex $launch_branch 0] eq [lindex $capture_branch 0] ? ":same_leaf" : ":branch"}]
        }
    }
    return [list $corner [format %.1f $slack] $class $end_kind $end_name $start_name $skew $launch_branch $capture_branch]
}

proc write_endpoints {path margin corners} {
    set handle [open $path w]
    puts $handle "# corner slack_ps class endpoint_kind endpoint startpoint skew_ps(capture-launch, midway arrivals) {launch net, driver, gate above, macro, driver cell} {capture ...}"
    set total 0
    foreach corner $corners {
        set ends [find_timing_paths -path_delay min -corner $corner -group_path_count 1000000 -endpoint_path_count 1 -slack_max $margin]
        foreach path_end $ends {
            puts $handle [classify $path_end $corner]
            incr total
        }
        puts "hold_causes: [llength $ends] endpoints below $margin ps at $corner"
    }
    close $handle
    return $total
}

# ---------------------------------------------------------------------------------------------
if {$mode eq "stage"} {
    set ::clock_tree_built 1
    if {$stage eq "4_cts" || $stage eq "5_1_grt"} {
        set order [stage_order]
        set prev [lindex $order [expr {[lsearch -exact $order $stage] - 1}]]
        set before [read_names $out/$prev.names]
        set after [read_names $out/$stage.names]
        if {![file exists $out/$stage.names] || ![file exists $out/$prev.names]} {
            error "hold_causes: run mode names for $prev and $stage first"
        }
        set new {}
        foreach name [dict keys $after] {
            if {![dict exists $before $name]} {
                lappend new $name
            }
        }
        read_db $::build/$stage.odb
        load_libraries 0
        set_parasitic_estimates
        set_dont_use $place_dont_use
        set_routing_layers -signal M2-$route_max_layer -clock M4-$route_max_layer
        if {$stage eq "4_cts"} {
            set margin $cts_hold_margin
            set estimate -placement
        } else {
            set margin $route_hold_margin
            set estimate -global_routing
            foreach {layer adjustment} $route_adjustments {
                set_global_routing_layer_adjustment $layer $adjustment
            }
        }
        estimate_parasitics $estimate
        read_flow_constraints
        sta::worst_slack_cmd max
        set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
        if {[llength $new]} {
            if {$stage eq "5_1_grt"} {
                global_route -start_incremental
            }
            remove_buffers {*}$new
            if {$stage eq "5_1_grt"} {
                global_route -end_incremental
            }
            estimate_parasitics $estimate
        }
        set left 0
        foreach name $new {
            if {[[ord::get_db_block] findInst $name] ne "NULL"} {
                incr left
            }
        }
        sta::worst_slack_cmd max
        set hold_after [sta::time_sta_ui [sta::worst_slack_cmd min]]
        puts [format "hold_causes: %s %s: %d new hold buffers, %d removed; hold WNS %.1f ps with them, %.1f ps without" \
            $::level $stage [llength $new] [expr {[llength $new] - $left}] $hold_before $hold_after]
        set total [write_endpoints $out/$stage.endpoints $margin $::loaded_corners]
    } else {
        # An ECO pass: its input database with its own extraction at its corners
        if {$::level eq "ecmp_top"} {
            regexp {^5_3_eco_p(\d+)$} $stage -> pass
            lassign [lindex $eco_passes $pass] corners checks
            set input [expr {$pass == 0 ? "5_2_route" : "5_3_eco_pass[expr {$pass - 1}]"}]
            set spef $::build/5_3_eco_p${pass}_[join $corners _]_before.spef
        } else {
            set pass 0
            lassign [lindex $eco_passes 0] corners checks
            set input 5_2_route
            set spef $::build/5_3_eco_before.spef
        }
        read_db $::build/$input.odb
        load_libraries 0 $corners
        set_parasitic_estimates
        estimate_parasitics -placement
        foreach corner $corners {
            read_spef -corner $corner $spef
        }
        read_flow_constraints
        sta::worst_slack_cmd max
        set margin $eco_hold_margin
        puts [format "hold_causes: %s %s (%s at %s) from %s with %s: hold WNS %.1f ps" $::level $stage $checks $corners \
            $input [file tail $spef] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
        if {"port_hold" in $checks} {
            # As the ECO's port hold pass: the control inputs and the data inputs into the top's
            # registers, each against its target
            set corner [lindex $corners 0]
            set control_target [expr {$margin + [eco_flat_mean_offset $corner]}]
            set data_target [eco_input_hold_target $corner $margin $eco_own_hold_margin]
            puts [format "hold_causes: port hold targets %.1f ps (control inputs), %.1f ps (data inputs)" $control_target $data_target]
            set handle [open $out/$stage.endpoints w]
            set total 0
            foreach {inputs target} [list [get_ports $eco_port_hold_inputs] $control_target [eco_data_inputs] $data_target] {
                foreach path_end [find_timing_paths -from $inputs -path_delay min -corner $corner \
                                      -group_path_count 100000 -endpoint_path_count 1 -slack_max $target] {
                    set inst [sta::sta_to_db_inst [[$path_end pin] instance]]
                    if {$inst eq "NULL" || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
                    puts $handle [classify $path_end $corner]
                    incr total
                }
            }
            close $handle
        } elseif {"hold" in $checks} {
            set total [write_endpoints $out/$stage.endpoints $margin $corners]
        } else {
            set total [write_endpoints $out/$stage.endpoints 0 $corners]
            puts "hold_causes: $stage repairs no hold; listed its endpoints below 0 ps only"
        }
    }
    puts "hold_causes: $::level $stage: $total endpoint lines in $out/$stage.endpoints"
    exit
}

# ---------------------------------------------------------------------------------------------
if {$mode eq "chains"} {
    set corner [expr {[info exists ::env(HOLD_CORNER)] ? $::env(HOLD_CORNER) : ""}]
    read_db $::build/6_final.odb
    set block [ord::get_db_block]

    # Chain starts: hold buffers not driven by a hold buffer
    set buffers 0
    set starts {}
    set ::chain_starts {}
    foreach inst [$block getInsts] {
        if {![is_hold_buffer [$inst getName]]} continue
        incr buffers
        set driver [[[$inst findITerm A] getNet] getFirstOutput]
        if {$driver ne "NULL" && [is_hold_buffer [[$driver getInst] getName]]} continue
        lappend starts $inst
        dict set ::chain_starts [$inst getName] 1
    }

    # Follow forward through buffers and inverters (hold buffers among them) to the first pins that
    # are not buffer or inverter inputs; a chain that fans out has several ends
    proc chain_ends {inst} {
        set ends {}
        set direct {}
        set length 0
        set frontier [list $inst]
        set seen {}
        while {[llength $frontier]} {
            set next {}
            foreach cell $frontier {
                if {[dict exists $seen [$cell getName]]} continue
                dict set seen [$cell getName] 1
                if {[is_hold_buffer [$cell getName]] && ($cell eq $inst || ![dict exists $::chain_starts [$cell getName]])} {
                    incr length
                }
                set out [$cell findITerm Y]
                if {$out eq "NULL" || [$out getNet] eq "NULL"} continue
                set net [$out getNet]
                foreach term [$net getITerms] {
                    if {![$term isInputSignal] && [$term getIoType] ne "INPUT"} continue
                    set load [$term getInst]
                    set master [[$load getMaster] getName]
                    set own [expr {[is_hold_buffer [$cell getName]] && ($cell eq $inst || ![dict exists $::chain_starts [$cell getName]])}]
                    set load_own [expr {[is_hold_buffer [$load getName]] && ![dict exists $::chain_starts [$load getName]]}]
                    if {$own && !$load_own} {
                        lappend direct [expr {[regexp {^(BUF|INV|HB)} $master] ? "buffer_or_inverter" : [end_kind $term]}]
                    }
                    if {[regexp {^(BUF|INV|HB)} $master] && ![[$load getMaster] isBlock]} {
                        lappend next $load
                    } else {
                        lappend ends $term
                    }
                }
                foreach bterm [$net getBTerms] {
                    lappend ends $bterm
                }
            }
            set frontier $next
        }
        return [list $length $ends $direct]
    }

    proc end_kind {term} {
        if {[catch {$term getInst}]} {
            return output_port
        }
        set inst [$term getInst]
        set master [$inst getMaster]
        set pin [[$term getMTerm] getName]
        if {[$master isBlock]} {
            return macro_pin
        }
        if {[string match ICG* [$master getName]]} {
            return clock_gate
        }
        if {[regexp {^(SDF|DFF|DHL|DLL)} [$master getName]]} {
            if {$pin eq "SI"} {return scan_si}
            if {$pin eq "SE"} {return scan_se}
            if {$pin eq "D"} {return register_d}
            return register_$pin
        }
        return combinational
    }

    set chains {}
    foreach inst $starts {
        lassign [chain_ends $inst] length ends direct
        set kinds [lsort -unique [lmap term $ends {end_kind $term}]]
        set names [lmap term $ends {expr {[catch {$term getInst}] ? [$term getName] : "[[$term getInst] getName]/[[$term getMTerm] getName]"}}]
        set pin_kinds [lmap term $ends {end_kind $term}]
        lappend chains [list [$inst getName] $length $kinds $names $pin_kinds $direct]
    }
    if {$corner eq ""} {
        set handle [open $out/final_chains.txt w]
        foreach chain $chains {
            puts $handle $chain
        }
        close $handle
        puts "hold_causes: $::level 6_final: $buffers hold buffers in [llength $chains] chains"
        exit
    }

    # Time the final layout at one corner and classify the worst hold path into each end pin
    load_libraries 0 $corner
    read_spef -corner $corner $::build/6_final.spef
    set ::clock_tree_built 1
    read_flow_constraints
    sta::worst_slack_cmd max
    set handle [open $out/final_$corner.chains w]
    puts $handle "# chain_start buffers end_kinds | per end pin: corner slack class endpoint_kind endpoint startpoint skew launch capture"
    foreach chain $chains {
        lassign $chain start length kinds names
        foreach name $names {
            # (per end pin)
            # Database names carry the escapes that the timer's patterns want
            if {[string first / $name] < 0} {
                set pins [get_ports -quiet $name]
            } else {
                set pins [get_pins -quiet $name]
            }
            set line "-"
            if {[llength $pins]} {
                set ends [find_timing_paths -to $pins -path_delay min -corner $corner -group_path_count 1 -endpoint_path_count 1]
                if {[llength $ends]} {
                    set line [classify [lindex $ends 0] $corner]
                }
            }
            puts $handle [list $start $length $kinds $name $line]
        }
    }
    close $handle
    puts "hold_causes: $::level 6_final at $corner: [llength $chains] chains timed"
    exit
}

# ---------------------------------------------------------------------------------------------
# Clock insertion read stage by stage: HOLD_STAGE is a database stem (4_cts, 6_final). 4_cts is
# timed on the placement estimate, 6_final on its extraction, at the level's stage corners.
if {$mode eq "clock"} {
    read_db $::build/$stage.odb
    load_libraries 0
    set_parasitic_estimates
    if {$stage eq "6_final"} {
        foreach corner $::loaded_corners {
            read_spef -corner $corner $::build/6_final.spef
        }
    } else {
        estimate_parasitics -placement
    }
    set ::clock_tree_built 1
    read_flow_constraints
    sta::worst_slack_cmd max
    set block [ord::get_db_block]
    set handle [open $out/${stage}_clock.txt w]

    # The stages from the clock source to a clock pin: {inst master in_ps out_ps} per corner
    proc clock_stages {pin corner} {
        set stages {}
        set inst [sta::sta_to_db_inst [$pin instance]]
        set term [$inst findITerm [get_name $pin]]
        for {set depth 0} {$depth < 64} {incr depth} {
            set net [$term getNet]
            if {$net eq "NULL"} break
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} break
            set cell [$driver getInst]
            set master [[$cell getMaster] getName]
            set input [expr {[string match ICG* $master] ? "CLK" : "A"}]
            set in_term [$cell findITerm $input]
            if {$in_term eq "NULL"} break
            set out_time [mid_arrival [get_pins [$cell getName]/[[$driver getMTerm] getName]] $corner]
            set in_time [mid_arrival [get_pins [$cell getName]/$input] $corner]
            set stages [linsert $stages 0 [list [$cell getName] $master $in_time $out_time]]
            set term $in_term
        }
        return $stages
    }

    proc kind_of_stage {name master} {
        if {[string match ICG* $master]} {return gate}
        if {[regexp {delaybuf_|_clock_delay_\d+|_delay_\d+$} $name]} {return delay}
        if {[regexp {_clock_buffer\d*$} $name]} {return partition_pin_buffer}
        if {[regexp {^(wire|max_length|max_cap|split|rebuffer)\d+$} $name]} {return repair_buffer}
        return tree
    }

    # Split a pin's insertion into the cells of each kind and the wires
    proc split_insertion {pin corner} {
        set parts [dict create port_driver_and_wire 0.0 tree 0.0 repair_buffer 0.0 delay 0.0 gate 0.0 partition_pin_buffer 0.0 wire 0.0]
        set counts [dict create tree 0 repair_buffer 0 delay 0 gate 0 partition_pin_buffer 0]
        set previous 0.0
        set first 1
        foreach stage [clock_stages $pin $corner] {
            lassign $stage name master in_time out_time
            if {$in_time eq "" || $out_time eq ""} continue
            set kind [kind_of_stage $name $master]
            # The first stretch holds the driving cell that the constraints give the clock port
            set stretch [expr {$first ? "port_driver_and_wire" : "wire"}]
            set first 0
            dict set parts $stretch [expr {[dict get $parts $stretch] + $in_time - $previous}]
            dict set parts $kind [expr {[dict get $parts $kind] + $out_time - $in_time}]
            dict incr counts $kind
            set previous $out_time
        }
        set arrival [mid_arrival $pin $corner]
        dict set parts wire [expr {[dict get $parts wire] + $arrival - $previous}]
        return [list $arrival $parts $counts]
    }

    proc describe {pin corner} {
        set lines {}
        set previous 0.0
        foreach stage [clock_stages $pin $corner] {
            lassign $stage name master in_time out_time
            lappend lines [format "      %-60s %-20s wire %6.1f  cell %6.1f  out %6.1f ps" [string map {\\ ""} $name] $master \
                [expr {$in_time - $previous}] [expr {$out_time - $in_time}] $out_time]
            set previous $out_time
        }
        set arrival [mid_arrival $pin $corner]
        lappend lines [format "      %-60s %-20s wire %6.1f                 at %6.1f ps" [get_full_name $pin] "" [expr {$arrival - $previous}] $arrival]
        return [join $lines "\n"]
    }

    set registers {}
    set macros {}
    set partitions {}
    foreach pin [all_registers -clock_pins] {
        if {[regexp {^(SDF|DFF|DLL|DHL)} [[[sta::sta_to_db_inst [$pin instance]] getMaster] getName]]} {
            lappend registers $pin
        }
    }
    foreach inst [get_cells -hierarchical *] {
        set master [[sta::sta_to_db_inst $inst] getMaster]
        if {![$master isBlock]} continue
        foreach pin [get_pins -of_objects $inst -filter "direction==input"] {
            if {[sta::is_clock $pin]} {
                if {[$master getName] eq "ecmp_partition"} {
                    lappend partitions $pin
                } else {
                    lappend macros $pin
                }
            }
        }
    }

    foreach corner $::loaded_corners {
        puts $handle "=== $::level $stage at $corner"
        # Registers alone
        set times {}
        foreach pin $registers {
            set time [mid_arrival $pin $corner]
            if {$time ne ""} {
                lappend times [list $time $pin]
            }
        }
        set sorted [lsort -real -index 0 $times]
        set values [lmap entry $sorted {lindex $entry 0}]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        puts $handle [format "registers only: %d pins, %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" [llength $values] \
            [lindex $values 0] [lindex $values end] $mean [expr {[lindex $values end] - [lindex $values 0]}]]
        foreach fraction {0.01 0.05 0.5 0.95 0.99} {
            puts $handle [format "  percentile %.0f %%: %.1f ps" [expr {100 * $fraction}] [lindex $values [expr {int($fraction * ([llength $values] - 1))}]]]
        }
        # Histogram and the late tail by leaf driver and gate
        set bins {}
        foreach value $values {
            dict incr bins [expr {int(floor($value / 10.0)) * 10}]
        }
        foreach bin [lsort -integer [dict keys $bins]] {
            puts $handle [format "  %4d..%-4d %5d" $bin [expr {$bin + 10}] [dict get $bins $bin]]
        }
        set tail {}
        foreach entry $sorted {
            lassign $entry time pin
            if {$time < $mean + 12.0} continue
            lassign [clock_branch $pin] net driver gate macro driver_master
            set parent ""
            set leaf [[ord::get_db_block] findInst $driver]
            if {$leaf ne "NULL" && [$leaf findITerm A] ne "NULL"} {
                set above [[[$leaf findITerm A] getNet] getFirstOutput]
                if {$above ne "NULL"} {
                    set parent [[$above getInst] getName]
                }
            }
            dict lappend tail "[string map {\\ ""} $driver] ($driver_master, under $parent, gate above [expr {$gate eq "" ? "none" : [string map {\\ ""} $gate]}])" $time
        }
        puts $handle "  registers 12 ps or more after the mean, by leaf driver:"
        foreach {key list} $tail {
            puts $handle [format "    %3d pins %.1f to %.1f ps  %s" [llength $list] [tcl::mathfunc::min {*}$list] [tcl::mathfunc::max {*}$list] $key]
        }
        # Example of a late and a typical register
        puts $handle "  latest register:\n[describe [lindex $sorted end 1] $corner]"
        puts $handle "  median register:\n[describe [lindex $sorted [expr {[llength $sorted] / 2}] 1] $corner]"

        # Mean split of the registers' insertion
        set sum [dict create port_driver_and_wire 0.0 tree 0.0 repair_buffer 0.0 delay 0.0 gate 0.0 partition_pin_buffer 0.0 wire 0.0]
        set count_sum [dict create tree 0 repair_buffer 0 delay 0 gate 0 partition_pin_buffer 0]
        set signatures {}
        foreach pin $registers {
            lassign [split_insertion $pin $corner] arrival parts counts
            dict for {key value} $parts {
                dict set sum $key [expr {[dict get $sum $key] + $value}]
            }
            dict for {key value} $counts {
                dict incr count_sum $key $value
            }
            set signature "[dict get $counts tree] tree, [dict get $counts repair_buffer] repair, [dict get $counts delay] delay, [dict get $counts gate] gates"
            dict lappend signatures $signature $arrival
        }
        set n [llength $registers]
        puts $handle [format "registers' mean insertion split: %s" [join [lmap {key value} $sum {format "%s %.1f ps" $key [expr {$value / $n}]}] ", "]]
        puts $handle [format "  cells per register on average: %s" [join [lmap {key value} $count_sum {format "%s %.2f" $key [expr {double($value) / $n}]}] ", "]]
        puts $handle "  registers by cells on their clock path (count, mean arrival):"
        foreach {signature list} [lsort -stride 2 -index 0 $signatures] {
            puts $handle [format "    %-32s %5d  %.1f ps" $signature [llength $list] [expr {[tcl::mathop::+ {*}$list] / [llength $list]}]]
        }

        # Macro clock pins
        foreach pin $macros {
            puts $handle "  macro clock pin [get_full_name $pin]: [format %.1f [mid_arrival $pin $corner]] ps"
            puts $handle [describe $pin $corner]
        }
        # Partition clock pins
        foreach pin $partitions {
            lassign [split_insertion $pin $corner] arrival parts counts
            puts $handle "  partition clock pin [get_full_name $pin]: [format %.1f $arrival] ps; [join [lmap {key value} $parts {format "%s %.1f" $key $value}] ", "]"
            puts $handle [describe $pin $corner]
        }
    }
    close $handle
    puts "hold_causes: $::level $stage clock report in $out/${stage}_clock.txt"
    exit
}

error "hold_causes: unknown HOLD_MODE $mode"
