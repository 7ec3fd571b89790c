# Clock insertion and skew at each level

set level $::env(LEVEL)
set corner $::env(CORNER)
set output $::env(OUTPUT)
set limit_ps [expr {[info exists ::env(LIMIT_PS)] ? $::env(LIMIT_PS) : 50.0}]

# Skew ceilings in ps by level, group and corner: the targets of release 1.1. Release 1.0.1
# (run relR) had 85.1 ps at SS and 46.4 ps at FF in the partition, 129.0 ps at the top and
# 84.5 ps over the top's own at SS (84.1, 45.4 and 128.1 ps without the regfiles' wclk).
# "registers and macros" is every register clock pin and every clock pin of every macro
# (all_registers gives one clock pin of a macro, so a regfile's wclk is added here).
# A corner without an entry has no skew ceiling. SKEW_LIMIT_PS replaces each ceiling of the run,
# for trying the check; the port register checks above keep LIMIT_PS.
set skew_limits_ps {
    ecmp_partition {
        "registers and macros" {ss 50.0 ff 30.0}
    }
    ecmp_top {
        "registers and macros" {ss 80.0}
        "top registers and macros" {ss 50.0}
    }
}
file mkdir $output
puts "clock_report: $level at $corner"

source scripts/load_level.tcl
load_final_level clock_report $level $corner constraints/$level/func.sdc
sta::worst_slack_cmd max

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

# Union of groups of pins, by name
proc union_pins {args} {
    set found {}
    foreach pins $args {
        foreach pin $pins {
            dict set found [get_full_name $pin] $pin
        }
    }
    return [dict values $found]
}

# Summarize a group of clock pins, and keep its mean; skews and unclocked pins by group
set report [open $output/${level}_$corner.txt w]
set skews {}
set unclocked {}
proc summarize {group pins} {
    global report level corner skews unclocked
    set values {}
    foreach pin $pins {
        set time [arrival $pin]
        if {$time ne ""} {
            lappend values $time
        }
    }
    dict set unclocked $group [expr {[llength $pins] - [llength $values]}]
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
    dict set skews $group [expr {$most - $least}]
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

# Registers with every macro clock pin, at the top also the top's own of them, against the skew ceilings
lassign [macro_clock_pins clock_report] macro_count macro_pins
set clock_pins [union_pins $all $macro_pins]
puts [format "clock_report: %s %s: %d macros with %d clock pins, %d of them beside the %d register clock pins" \
    $level $corner $macro_count [llength $macro_pins] [expr {[llength $clock_pins] - [llength $all]}] [llength $all]]
summarize "registers and macros" $clock_pins
if {$level eq "ecmp_top"} {
    summarize "top registers and macros" [lmap pin $clock_pins {
        if {[string match u_partition?/* [get_full_name $pin]]} continue
        set pin
    }]
}
close $report

dict for {group corners} [dict get $skew_limits_ps $level] {
    if {![dict exists $corners $corner]} {
        puts "clock_report: $level $corner $group: no skew ceiling at $corner"
        continue
    }
    set ceiling [dict get $corners $corner]
    set source "release target"
    if {[info exists ::env(SKEW_LIMIT_PS)]} {
        set ceiling $::env(SKEW_LIMIT_PS)
        set source "SKEW_LIMIT_PS"
    }
    set skew [dict get $skews $group]
    set missing [dict get $unclocked $group]
    puts [format "clock_report: %s %s %s: skew %.1f ps, ceiling %.1f ps (%s), %d pins without a propagated clock" \
        $level $corner $group $skew $ceiling $source $missing]
    if {$skew > $ceiling} {
        lappend failures [format "%s skew %.1f ps is above the %.1f ps ceiling at %s" $group $skew $ceiling $corner]
    }
    if {$missing} {
        lappend failures "$missing of the $group have no propagated clock, so their skew is not measured"
    }
}

foreach failure $failures {
    puts "clock_report: FAIL $failure"
}
if {[llength $failures]} {
    exit 1
}
puts "clock_report: PASS $level $corner, within $limit_ps ps and the skew ceilings"
