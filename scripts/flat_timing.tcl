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
