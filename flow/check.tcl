# Landing checks on the globally placed partition
source flow/lib/common.tcl
source flow/$::level/setup.tcl

set failures {}
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "3_1_global_place"}]
read_db $::build/$stage.odb
load_libraries 0

# Constraints that match nothing
utl::teeStringBegin
read_constraints
set sdc_log [utl::teeStringEnd]
foreach line [split $sdc_log "\n"] {
    if {[regexp {STA-0[0-9]+.*not found} $line]} {
        lappend failures "sdc: $line"
    }
}
puts "check: constraints read"

# Unconstrained endpoints
utl::teeStringBegin
check_setup -unconstrained_endpoints
set setup_log [utl::teeStringEnd]
if {[regexp -nocase {unconstrained} $setup_log]} {
    lappend failures "sdc: unconstrained endpoints"
}
puts "check: endpoints checked"

# Macros inside the core, on the grid and apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro: $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro: $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend failures "macro: $name is off the manufacturing grid"
    }
    foreach other $macros {
        lassign $other other_name other_box
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "macro: $name overlaps $other_name"
        }
    }
    lappend macros [list $name $box]
}
puts "check: [llength $macros] macros checked"

# Supply pins on nets of their kind
set open_supplies 0
foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
        set kind [[$term getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} continue
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            incr open_supplies
            if {$open_supplies <= 10} {
                lappend failures "supply: [$inst getName]/[[$term getMTerm] getName] is not on a $kind net"
            }
        }
    }
}
# Cells are not on their rows before legalization, so only fixed instances are traced there
set grid_args [expr {$stage eq "3_1_global_place" ? "-floorplanning" : ""}]
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$grid_args} message]} {
        lappend failures "supply: $net grid: $message"
    }
}
puts "check: supply pins and grid checked"

foreach failure $failures {
    puts "check: FAIL $failure"
}
if {[llength $failures]} {
    puts "check: [llength $failures] failures"
    exit 1
}
puts "check: pass"
