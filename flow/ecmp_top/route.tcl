# ecmp_top clock balance on the routed estimate

# The resizer's buffer insertion legalizes through the detailed placer, which a session must have
# run once: without it, insert_buffer stopped the stage with SIGFPE
detailed_placement

# Correct the partitions' clock delays from the tree on the routed estimate
balance_block_clock_pins ecmp_partition [dict get [block_registers $partition_clock_report] insertion] ss \
    $partition_clock_early $partition_clock_late $partition_clock_delay_cell -global_routing
