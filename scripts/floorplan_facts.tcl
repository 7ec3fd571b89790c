# Floorplan facts for check_floorplan.py

set output $::env(FACTS)
if {[info exists ::env(DEF)]} {
    foreach lef [split [string trim [read [open $::env(LEF_LIST)]]] "\n"] {
        read_lef $lef
    }
    read_def $::env(DEF)
} else {
    read_db $::env(DATABASE)
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set handle [open $output w]

proc um {value} {
    return [format %.3f [expr {double($value) / $::dbu}]]
}

proc box {rect} {
    return "[um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]]"
}

# Outline
puts $handle "die [box [$block getDieArea]]"
puts $handle "core [box [$block getCoreArea]]"

# Instances by kind
set cell_area 0.0
set counts [dict create cells 0 L 0 R 0 SL 0 flops 0 scan_flops 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set halo [$inst getHalo]
        set halo_text [expr {$halo eq "NULL" ? "0 0 0 0" : [box $halo]}]

        # Signal pin centre in the placed macro, which tells the pin edge
        set sum_x 0.0
        set sum_y 0.0
        set pins 0
        foreach term [$inst getITerms] {
            if {[[$term getMTerm] getSigType] ne "SIGNAL"} continue
            set pin_box [$term getBBox]
            set sum_x [expr {$sum_x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
            set sum_y [expr {$sum_y + ([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
            incr pins
        }
        set pin_x [um [expr {$pins ? $sum_x / $pins : 0}]]
        set pin_y [um [expr {$pins ? $sum_y / $pins : 0}]]

        # Rows inside the keep-out ring
        set bbox [$inst getBBox]
        lassign {0 0 0 0} left bottom right top
        if {$halo ne "NULL"} {
            lassign [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]] left bottom right top
        }
        set rows_inside 0
        foreach row [$block getRows] {
            set row_box [$row getBBox]
            if {[$row_box xMin] < [$bbox xMax] + $right && [$row_box xMax] > [$bbox xMin] - $left &&
                [$row_box yMin] < [$bbox yMax] + $top && [$row_box yMax] > [$bbox yMin] - $bottom} {
                incr rows_inside
            }
        }
        puts $handle "macro [$inst getName] $name [box $bbox] [$inst getOrient] [$inst getPlacementStatus] $pin_x $pin_y $rows_inside halo $halo_text"

        # Scan pins of a hardened block, which carry its own chains
        foreach term [$inst getITerms] {
            set pin_name [[$term getMTerm] getName]
            if {![regexp {^scan_in\[(\d+)\]$} $pin_name -> index]} continue
            set in_net [$term getNet]
            set out_term [$inst findITerm "scan_out\[$index\]"]
            if {$in_net eq "NULL" || $out_term eq "NULL" || [$out_term getNet] eq "NULL"} continue
            puts $handle [join [list block_scan [$inst getName] $index [$in_net getName] [[$out_term getNet] getName]]]
        }
        continue
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    dict incr counts cells
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
        dict incr counts $vt
    }
    if {[regexp {^(DFF|SDF)} $name]} {
        dict incr counts flops
        if {[string match SDF* $name]} {
            dict incr counts scan_flops
            set scan_net [[$inst findITerm SI] getNet]
            set data_net [[$inst findITerm D] getNet]
            set out_net [[$inst findITerm QN] getNet]
            set names [lmap net [list $scan_net $data_net $out_net] {expr {$net eq "NULL" ? "-" : [$net getName]}}]
            puts $handle [join [list scan_flop [$inst getName] {*}$names]]
        }
    } elseif {[regexp {^(BUF|HB)} $name]} {
        set in_net [[$inst findITerm A] getNet]
        set out_net [[$inst findITerm Y] getNet]
        if {$in_net ne "NULL" && $out_net ne "NULL"} {
            puts $handle "repeater [$inst getName] [$in_net getName] [$out_net getName]"
        }
    } elseif {[string match DLL* $name]} {
        dict incr counts lockup_latches
        set in_net [[$inst findITerm D] getNet]
        set out_net [[$inst findITerm Q] getNet]
        if {$in_net ne "NULL" && $out_net ne "NULL"} {
            puts $handle "repeater [$inst getName] [$in_net getName] [$out_net getName]"
        }
    }
}
dict for {key value} $counts {
    puts $handle "count $key $value"
}
puts $handle "cell_area [format %.3f $cell_area]"

# Ports
foreach term [$block getBTerms] {
    set net [$term getNet]
    set net_name [expr {$net eq "NULL" ? "-" : [$net getName]}]
    foreach pin [$term getBPins] {
        foreach shape [$pin getBoxes] {
            puts $handle "port [$term getName] [$term getSigType] [[$shape getTechLayer] getName] [box $shape] $net_name"
        }
    }
}

# Highest layer of any signal wire, from the router's length on each layer
set layers [$tech getLayers]
set top_layer 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set index 0
    foreach length [drt::route_layer_lengths $wire] {
        if {$length > 0} {
            set level [[lindex $layers $index] getRoutingLevel]
            if {$level > $top_layer} {
                set top_layer $level
            }
        }
        incr index
    }
}
puts $handle "signal_top_level $top_layer"
close $handle
puts "facts: wrote $output"
