# Final level loading for the project's timing scripts

# The kit's clock gates give the open-gate CLK to GCLK arc a condition and a falling edge only.
# With the test enable held at 1 (scan shift) that condition is true, so the timer drops the
# unconditional arc beside it and no rising edge passes the gate. Read each library that has
# clock gates with that condition removed, and stop if a gate lacks the arc.
proc read_cell_library {tag lib} {
    set handle [open $lib]
    set text [read $handle]
    close $handle
    set gates [regexp -all {clock_gating_integrated_cell\s*:} $text]
    if {$gates == 0} {
        read_liberty $lib
        return
    }
    set opened [regsub -all {(timing_type : combinational_fall;\s*\n)\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\n} $text {\1} text]
    if {$opened != $gates} {
        puts "$tag: FAIL [file tail $lib] has $gates clock gates but $opened open-gate arcs with the known condition"
        exit 1
    }
    set handle [file tempfile copy]
    puts -nonewline $handle $text
    close $handle
    read_liberty $copy
    file delete $copy
    puts "$tag: [file tail $lib] read with the open-gate arc of $gates clock gates unconditional"
}

# Load one corner, the final netlist of a level with the partition's under each instance at the top,
# each copy's parasitics and the mode's constraints. Stop on a missing input or unlinked partition.
proc load_final_level {tag level corner sdc {partition_netlist build/ecmp_partition/6_final.v}} {
    set netlists [list build/$level/6_final.v]
    set spefs [list build/$level/6_final.spef]
    if {$level eq "ecmp_top"} {
        set netlists [list $partition_netlist build/ecmp_top/6_final.v]
        lappend spefs build/ecmp_partition/6_final.spef
    }
    foreach path [concat $netlists $spefs [list build/kit/$corner.list $sdc]] {
        if {![file exists $path]} {
            puts "$tag: FAIL $path is missing"
            exit 1
        }
    }

    # Read the corner's cells and the netlists
    suppress_msg 1212 1111 1140
    set handle [open build/kit/$corner.list]
    foreach lib [split [string trim [read $handle]] "\n"] {
        read_cell_library $tag $lib
    }
    close $handle
    foreach netlist $netlists {
        read_verilog $netlist
    }
    link_design $level

    # Annotate the level, and the partition once for each copy
    read_spef build/$level/6_final.spef
    if {$level eq "ecmp_top"} {
        set partitions [lsort [lmap cell [get_cells u_partition?] {get_full_name $cell}]]
        if {[llength $partitions] != 4 || [llength [get_cells -quiet u_partition0/*]] == 0} {
            puts "$tag: FAIL the partitions are not linked to their netlist"
            exit 1
        }
        foreach partition $partitions {
            read_spef -path $partition build/ecmp_partition/6_final.spef
        }
    }

    set ::clock_tree_built 1
    read_sdc $sdc
}

# Rising-edge arrival of a clock pin midway between early and late, in ps, or "" where no
# propagated clock reaches it (scripts/clock_report.tcl, scripts/clock_spread.tcl)
proc arrival {pin} {
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop} [$path tag] -> clock]} continue
            lappend times [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]]
        }
        $paths finish
    }
    if {![llength $times]} {
        return ""
    }
    return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
}

# Every clock pin of every macro, as {count pins}: instances, at any depth, whose cell is not one of
# the kit's standard cells. Stops with a FAIL line under the tag on a macro without a clocked pin.
proc macro_clock_pins {tag} {
    set found {}
    set macros 0
    set names {}
    foreach lib_cell [get_lib_cells -quiet */*] {
        set name [get_name $lib_cell]
        if {[string match *_ASAP7_75t_* $name] || [dict exists $names $name]} continue
        dict set names $name 1
        foreach inst [get_cells -quiet -hierarchical -filter "ref_name==$name" *] {
            incr macros
            set clocked 0
            foreach pin [get_pins -of_objects $inst -filter "direction==input"] {
                if {[sta::is_clock $pin]} {
                    dict set found [get_full_name $pin] $pin
                    incr clocked
                }
            }
            if {!$clocked} {
                puts "$tag: FAIL macro [get_full_name $inst] ($name) has no clocked pin"
                exit 1
            }
        }
    }
    return [list $macros [dict values $found]]
}
