# Where a level's register and macro clock arrivals spread: the clock pins at both ends, and the
# drivers of their clock nets with the mean, least and most arrival of their pins. A diagnostic for
# the skew that scripts/clock_report.tcl judges; it judges nothing itself.
#
# LEVEL, CORNER, OUTPUT as for scripts/clock_report.tcl; GROUP = all or own (the top's own pins);
# COUNT = pins listed at each end (default 25).

set level $::env(LEVEL)
set corner $::env(CORNER)
set output $::env(OUTPUT)
set group [expr {[info exists ::env(GROUP)] ? $::env(GROUP) : "all"}]
set count [expr {[info exists ::env(COUNT)] ? $::env(COUNT) : 25}]
file mkdir $output

source scripts/load_level.tcl
load_final_level clock_spread $level $corner constraints/$level/func.sdc
sta::worst_slack_cmd max

# The driver of a pin's net, as instance (cell)
proc driver_of {pin} {
    set net [get_nets -of_objects $pin]
    foreach candidate [get_pins -of_objects $net -filter "direction==output"] {
        set cell [get_cells -of_objects $candidate]
        return "[get_full_name $cell] ([get_property $cell ref_name])"
    }
    return "port [get_full_name [lindex [get_ports -of_objects $net] 0]]"
}

# Register clock pins and every clock pin of a macro, the partitions' own excepted for GROUP own
set pins [concat [all_registers -clock_pins] [lindex [macro_clock_pins clock_spread] 1]]
set rows {}
set seen {}
foreach pin $pins {
    set name [get_full_name $pin]
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    if {$group eq "own" && [string match u_partition?/* $name]} continue
    set time [arrival $pin]
    if {$time eq ""} continue
    lappend rows [list $time $name [driver_of $pin]]
}
set rows [lsort -real -index 0 $rows]
set handle [open $output/${level}_${corner}_${group}_spread.txt w]
set least [lindex $rows 0 0]
set most [lindex $rows end 0]
set mean [expr {[tcl::mathop::+ {*}[lmap row $rows {lindex $row 0}]] / [llength $rows]}]
puts $handle [format "%s %s %s: %d clock pins, %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
    $level $corner $group [llength $rows] $least $most $mean [expr {$most - $least}]]
puts $handle "\nearliest $count:"
foreach row [lrange $rows 0 [expr {$count - 1}]] {
    puts $handle [format "  %7.1f  %s  <- %s" {*}$row]
}
puts $handle "\nlatest $count:"
foreach row [lrange $rows end-[expr {$count - 1}] end] {
    puts $handle [format "  %7.1f  %s  <- %s" {*}$row]
}

# By driver, the drivers with a pin more than 20 ps from the mean
set drivers {}
foreach row $rows {
    dict lappend drivers [lindex $row 2] [lindex $row 0]
}
puts $handle "\ndrivers with a pin more than 20 ps from the mean (pins, least, mean, most):"
set listed {}
dict for {driver times} $drivers {
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    if {$low < $mean - 20 || $high > $mean + 20} {
        lappend listed [list $low [llength $times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $high $driver]
    }
}
foreach entry [lsort -real -index 0 $listed] {
    lassign $entry low pins average high driver
    puts $handle [format "  %5d  %7.1f  %7.1f  %7.1f  %s" $pins $low $average $high $driver]
}
close $handle
puts "clock_spread: wrote $output/${level}_${corner}_${group}_spread.txt"
