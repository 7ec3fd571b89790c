# Scan flops

# Replace each DFFHQN by the SDFH of the same drive and Vt. Until the chains are
# stitched, each scan input takes the flop's own output, which adds no setup path.
proc swap_scan_flops {scan_enable_port} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable_net [[$block findBTerm $scan_enable_port] getNet]
    set swapped 0
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![regexp {^DFFHQN(x[0-9])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} continue
        set scan_master [$db findMaster SDFH${drive}_ASAP7_75t_$vt]
        if {$scan_master eq "NULL"} {
            error "scan: no SDFH${drive}_ASAP7_75t_$vt for [$inst getName]"
        }
        set name [$inst getName]
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set scan_inst [odb::dbInst_create $block $scan_master $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan_inst findITerm $pin] connect $net
            }
        }
        set own_output [dict get $nets QN]
        if {$own_output eq "NULL"} {
            set own_output [odb::dbNet_create $block ${name}_QN]
            [$scan_inst findITerm QN] connect $own_output
        }
        [$scan_inst findITerm SI] connect $own_output
        [$scan_inst findITerm SE] connect $enable_net
        incr swapped
    }
    puts "scan: $swapped flops swapped for scan flops"
}

# Give the test enable of every clock gate that synthesis tied low to the scan enable port
proc connect_gate_test_enables {scan_enable_port} {
    set block [ord::get_db_block]
    set enable_net [[$block findBTerm $scan_enable_port] getNet]
    set connected 0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set test_pin [$inst findITerm SE]
        set net [$test_pin getNet]
        if {$net eq "NULL" || $net eq $enable_net} continue
        set driver [lsearch -inline -glob [lmap term [$net getITerms] {[[$term getInst] getMaster] getName}] TIELO*]
        if {$driver eq ""} continue
        $test_pin disconnect
        $test_pin connect $enable_net
        incr connected
    }

    # Remove tie cells left without a load
    foreach inst [$block getInsts] {
        if {![string match TIELO* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm L] getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} {
                odb::dbNet_destroy $net
            }
        }
    }
    puts "scan: $connected clock gates take scan_en as test enable"
}

# Chain stitching by location

# Follow a clock net back through clock gates and repeaters to a port or to one of the named roots
proc scan_clock_root {net roots} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach term [$net getBTerms] {
            if {[$term getIoType] eq "INPUT"} {
                return [$term getName]
            }
        }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver $term
                break
            }
        }
        if {$driver eq ""} {
            return [$net getName]
        }
        set inst [$driver getInst]
        if {[$inst getName] in $roots} {
            return [$inst getName]
        }
        set master_name [[$inst getMaster] getName]
        if {[string match ICG* $master_name]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return [$inst getName]
        }
    }
    error "scan: clock of [$net getName] does not end at a root"
}

# Order flops column by column, down one column and up the next
proc scan_order {flops column_width} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set column [expr {int($x / ($column_width * $dbu))}]
        set height [expr {$column % 2 ? $y : -$y}]
        lappend keyed [list $column $height $x $inst]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]] {lindex $entry 3}]
}

# Take the chain end from a port's output buffer, and remove the buffer and tie cells that are left without a load
proc scan_drive_port {port net} {
    set block [ord::get_db_block]
    set port_net [[$block findBTerm $port] getNet]
    set buffer ""
    foreach term [$port_net getITerms] {
        if {[$term isOutputSignal]} {
            set buffer [$term getInst]
        }
    }
    if {$buffer eq "" || ![regexp {^BUF} [[$buffer getMaster] getName]]} {
        error "scan: $port is not driven by a buffer"
    }
    set input [$buffer findITerm A]
    set old_net [$input getNet]
    $input disconnect
    $input connect $net
    while {$old_net ne "NULL" && [llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0} {
        set driver [[lindex [$old_net getITerms] 0] getInst]
        set master_name [[$driver getMaster] getName]
        if {![regexp {^(BUF|TIELO|TIEHI)} $master_name]} break
        set next_net "NULL"
        if {[string match BUF* $master_name]} {
            set next_net [[$driver findITerm A] getNet]
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $old_net
        set old_net $next_net
    }
}

# Stitch the scan flops into chains of equal length, one clock domain after the other, with a
# lockup latch on the launching clock wherever a chain passes from one domain to the next
proc stitch_scan_chains {inputs outputs lockup_master roots column_width} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set latch_master [$db findMaster $lockup_master]
    set chain_count [llength $inputs]

    # Group the flops by clock domain
    set domains [dict create]
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set root [scan_clock_root [[$inst findITerm CLK] getNet] $roots]
        dict lappend domains $root $inst
    }
    set ordered {}
    foreach root [lsort [dict keys $domains]] {
        set flops [dict get $domains $root]
        puts "scan: [llength $flops] flops clocked from $root"
        foreach inst [scan_order $flops $column_width] {
            lappend ordered [list $inst $root]
        }
    }

    # Cut the order into chains
    set total [llength $ordered]
    set latches 0
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set first [expr {$chain * $total / $chain_count}]
        set last [expr {($chain + 1) * $total / $chain_count - 1}]
        set previous_net [[$block findBTerm [lindex $inputs $chain]] getNet]
        set previous_root ""
        set previous_inst ""
        foreach entry [lrange $ordered $first $last] {
            lassign $entry inst root
            if {$previous_root ne "" && $root ne $previous_root} {
                set name scan_lockup_$latches
                set latch [odb::dbInst_create $block $latch_master $name]
                set latch_net [odb::dbNet_create $block ${name}_Q]
                [$latch findITerm D] connect $previous_net
                [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
                [$latch findITerm Q] connect $latch_net
                $latch setLocation {*}[$previous_inst getLocation]
                $latch setPlacementStatus PLACED
                set previous_net $latch_net
                incr latches
                puts "scan: chain $chain passes from $previous_root to $root through $name"
            }
            set scan_input [$inst findITerm SI]
            $scan_input disconnect
            $scan_input connect $previous_net
            set previous_net [[$inst findITerm QN] getNet]
            set previous_root $root
            set previous_inst $inst
        }
        scan_drive_port [lindex $outputs $chain] $previous_net
        puts "scan: chain $chain from [lindex $inputs $chain] to [lindex $outputs $chain], [expr {$last - $first + 1}] flops"
    }
    puts "scan: $chain_count chains, $total flops, $latches lockup latches"
}
