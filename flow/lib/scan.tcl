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
