# Flat timing of the top with the four partitions

set mode $::env(MODE)
set corner $::env(CORNER)
set output $::env(OUTPUT)
set partition_netlist [expr {[info exists ::env(PARTITION_NETLIST)] ? $::env(PARTITION_NETLIST) : "build/ecmp_partition/6_final.v"}]
file mkdir $output
puts "flat_timing: $mode at $corner"

source scripts/load_level.tcl
load_final_level flat_timing ecmp_top $corner constraints/ecmp_top/$mode.sdc $partition_netlist
puts "flat_timing: [llength [get_cells -hierarchical *]] instances, parasitics of the top and [llength [get_cells u_partition?]] partitions"

# A generated clock starts at its root with its master's delay up to there, at both edges.
# Stop where an edge starts without it, because its registers would then be timed too early.
foreach clock [all_clocks] {
    if {![$clock is_generated] || ![$clock is_propagated]} continue
    set name [get_name $clock]
    foreach root [$clock sources] {
        set vertex [lindex [$root vertices] 0]
        set latencies {}
        foreach edge {rise fall} {
            set mark [expr {$edge eq "rise" ? "^" : "v"}]
            set early ""
            set paths [$vertex path_iterator $edge min]
            while {[$paths has_next]} {
                set path [$paths next]
                if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop} [$path tag] -> tagged tagged_mark]} continue
                if {$tagged ne $name || $tagged_mark ne $mark} continue
                set latency [sta::time_sta_ui [expr {[$path arrival] - [$clock time $edge]}]]
                if {$early eq "" || $latency < $early} {
                    set early $latency
                }
            }
            $paths finish
            if {$early eq "" || $early <= 0} {
                puts "flat_timing: FAIL $name starts at [get_full_name $root] without source latency on its $edge edge"
                exit 1
            }
            lappend latencies [format "%.1f ps %s" $early $edge]
        }
        puts "flat_timing: $name source latency at [get_full_name $root], early: [join $latencies {, }]"
    }
}

# Derate the partitions' regfiles as the partition's own constraints do
# The top's constraints name only the top's SRAM, so the regfiles inside the partitions would
# otherwise keep the cells' 5 %, although they too have a typical view only. This comes after
# the source latency check, whose path walk finds no arrivals once a derate has reset the timing.
set regfiles [get_cells -quiet -hierarchical -filter "ref_name==fakeregfile_128x64" *]
if {[llength $regfiles] != 16} {
    puts "flat_timing: FAIL [llength $regfiles] regfile instances in the partitions, not 16"
    exit 1
}
set regfile_cells [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early 0.90 -cell_delay $regfile_cells
set_timing_derate -late 1.10 -cell_delay $regfile_cells
set_timing_derate -late 1.10 -cell_check $regfile_cells
puts "flat_timing: [llength $regfiles] regfiles derated by 10 % on cell delay and late cell checks"

# Figures
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set boundary [get_pins -of_objects [get_cells u_partition?] -filter "direction!=internal"]
set report $output/${mode}_$corner.txt
report_checks -path_delay max -group_path_count 3 -digits 1 > $report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report
report_checks -path_delay max -through $boundary -group_path_count 5 -digits 1 >> $report
report_checks -path_delay min -through $boundary -group_path_count 5 -digits 1 >> $report
foreach side {max min} {
    set worst [find_timing_paths -path_delay $side -through $boundary -group_path_count 1]
    set boundary_slack($side) [expr {[llength $worst] ? [format %.1f [sta::time_sta_ui [[lindex $worst 0] slack]]] : "none"}]
    if {[llength $worst]} {
        set path [lindex $worst 0]
        puts "flat_timing: worst $side path across a partition edge: [get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]], slack $boundary_slack($side) ps"
    }
}
set line [format "%s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, across partition edges setup %s ps, hold %s ps" \
    $mode $corner $setup $total $hold $boundary_slack(max) $boundary_slack(min)]
puts "flat_timing: $line"
set handle [open $output/${mode}_$corner.figures w]
puts $handle $line
close $handle

if {$setup < 0 || $hold < 0} {
    puts "flat_timing: FAIL $mode $corner"
    exit 1
}
puts "flat_timing: PASS $mode $corner"
