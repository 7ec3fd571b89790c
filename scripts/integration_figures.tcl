# Layout facts for the integration figures

read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set handle [open $::env(FACTS) w]

proc um {value} {
    return [format %.4f [expr {double($value) / $::dbu}]]
}

proc box {rect} {
    return "[um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]]"
}

# Write the outline
puts $handle "die [box [$block getDieArea]]"
puts $handle "core [box [$block getCoreArea]]"

# List macros and block scan pins
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set name [$inst getName]
    puts $handle "block $name [$master getName] [$inst getOrient] [box [$inst getBBox]]"
    foreach term [$inst getITerms] {
        set pin [[$term getMTerm] getName]
        if {![string match scan_* $pin]} continue
        foreach geometry [$term getGeometries] {
            lassign $geometry layer shape
            puts $handle "block_pin $name $pin [$layer getName] [box $shape]"
        }
    }
}

# List port shapes, or a bare line for an unplaced port
foreach term [$block getBTerms] {
    set shapes 0
    foreach pin [$term getBPins] {
        foreach shape [$pin getBoxes] {
            puts $handle "port [$term getName] [$term getSigType] [$term getIoType] [[$shape getTechLayer] getName] [box $shape]"
            incr shapes
        }
    }
    if {$shapes == 0} {
        puts $handle "port [$term getName] [$term getSigType] [$term getIoType] -"
    }
}

# List supply straps and rails
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} continue
            set kind [$shape getWireShapeType]
            if {$kind ni {STRIPE FOLLOWPIN RING}} continue
            puts $handle "supply [$net getName] [[$shape getTechLayer] getName] $kind [box $shape]"
        }
    }
}

close $handle
puts "integration_figures: wrote $::env(FACTS)"
