# Clock insertion and skew at each level

set level $::env(LEVEL)
set corner $::env(CORNER)
set output $::env(OUTPUT)
set limit_ps [expr {[info exists ::env(LIMIT_PS)] ? $::env(LIMIT_PS) : 50.0}]
file mkdir $output
puts "clock_report: $level at $corner"

source scripts/load_level.tcl
load_final_level clock_report $level $corner constraints/$level/func.sdc
sta::worst_slack_cmd max

# Rising-edge arrival midway between early and late, in ps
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

proc clock_pins_of {pins} {
    set found {}
    foreach pin $pins {
        foreach clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction==input"] {
            if {[sta::is_clock $clock_pin]} {
                dict set found [get_full_name $clock_pin] $clock_pin
            }
        }
    }
    return [dict values $found]
}

# Summarize a group of clock pins, and keep its mean
set report [open $output/${level}_$corner.txt w]
proc summarize {group pins} {
    global report level corner
    set values {}
    foreach pin $pins {
        set time [arrival $pin]
        if {$time ne ""} {
            lappend values $time
        }
    }
    if {![llength $values]} {
        puts "clock_report: FAIL no propagated clock reaches the $group"
        exit 1
    }
    set least [tcl::mathfunc::min {*}$values]
    set most [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set line [format "%s %s %s: %d registers, insertion %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
        $level $corner $group [llength $values] $least $most $mean [expr {$most - $least}]]
    puts "clock_report: $line"
    puts $report $line
    return $mean
}

# Registers that capture from an input port or launch to an output port
set all [all_registers -clock_pins]
set ends {}
foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 5000 -endpoint_path_count 1] {
    lappend ends [get_property $path endpoint]
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 5000 -endpoint_path_count 1] {
    lappend ends [get_property $path startpoint]
}
set port_registers [clock_pins_of $ends]
set overall [summarize registers $all]
set ports [summarize "port registers" $port_registers]
set failures {}
if {abs($ports - $overall) > $limit_ps} {
    lappend failures [format "port registers sit %.1f ps from the mean of all registers" [expr {$ports - $overall}]]
}

# At the top, the partitions' own registers against the top's
if {$level eq "ecmp_top"} {
    set own {}
    set inside {}
    foreach pin $all {
        if {[string match u_partition?/* [get_full_name $pin]]} {
            lappend inside $pin
        } else {
            lappend own $pin
        }
    }
    set top_mean [summarize "top registers" $own]
    set partition_mean [summarize "partition registers" $inside]
    if {abs($partition_mean - $top_mean) > $limit_ps} {
        lappend failures [format "partition registers are clocked %.1f ps from the top's" [expr {$partition_mean - $top_mean}]]
    }
}
close $report

foreach failure $failures {
    puts "clock_report: FAIL $failure"
}
if {[llength $failures]} {
    exit 1
}
puts "clock_report: PASS $level $corner, within $limit_ps ps"
