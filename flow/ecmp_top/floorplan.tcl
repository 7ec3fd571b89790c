# ecmp_top floorplan

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.27

proc snap_up {value pitch} {
    return [expr {ceil($value / $pitch - 1e-9) * $pitch}]
}

proc instances_of {master} {
    set block [ord::get_db_block]
    set names {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend names [$inst getName]
        }
    }
    return [lmap name [lsort -dictionary $names] {$block findInst $name}]
}

proc master_size {inst} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set master [$inst getMaster]
    return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

proc place_at {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    puts [format "floorplan: %-50s %7.2f %7.2f %s" [$inst getName] $x $y $orientation]
}

# Size the die from the partition row
set partitions [instances_of ecmp_partition]
lassign [master_size [lindex $partitions 0]] partition_width partition_height
set partition_pitch [snap_up [expr {$partition_width + $floorplan_channel}] $floorplan_block_grid_x]
set row_x [snap_up [expr {$floorplan_margin + $floorplan_west_column}] $floorplan_block_grid_x]
set row_y [snap_up [expr {$floorplan_margin + $floorplan_south_strip}] $floorplan_block_grid_y]
set row_right [expr {$row_x + ([llength $partitions] - 1) * $partition_pitch + $partition_width}]
set row_top [expr {$row_y + $partition_height}]
set die_width [snap_up [expr {$row_right + $floorplan_margin}] [expr {$site_width * 10}]]
set die_height [snap_up [expr {$row_top + $floorplan_north_strip + $floorplan_margin}] $floorplan_block_grid_y]
set core_x [snap_up $floorplan_margin $site_width]
set core_y [snap_up $floorplan_margin $row_height]
set core_right [expr {$die_width - $core_x}]
set core_top [expr {floor(($die_height - $core_y - $core_y) / $row_height) * $row_height + $core_y}]
puts [format "floorplan: die %.2f x %.2f um, partitions %.2f x %.2f um at a pitch of %.2f um" \
    $die_width $die_height $partition_width $partition_height $partition_pitch]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x $core_y $core_right $core_top]
source $::platform/openRoad/make_tracks.tcl

# Partitions in a row along the south edge, on a grid that keeps their tracks aligned
set x $row_x
foreach inst $partitions {
    place_at $inst $x $row_y R0
    set x [expr {$x + $partition_pitch}]
}

# Quality engine SRAMs, west column at the north, mirrored so that their pins face east
set memories [instances_of fakeram_256x64]
lassign [master_size [lindex $memories 0]] ram_width ram_height
set y [expr {floor(($core_top - $ram_height) / 2.16) * 2.16}]
foreach inst [lreverse $memories] {
    place_at $inst $core_x $y MY
    set y [expr {floor(($y - $ram_height) / 2.16) * 2.16}]
}

# Keep cells off the macro edges
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set halo [expr {round($floorplan_halo * $dbu)}]
        $inst setHalo $halo $halo $halo $halo 0
    }
}
cut_rows -halo_width_x $floorplan_halo -halo_width_y $floorplan_halo
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

# North ports first, then each hit and result port right below the partition pin that it feeds
set south_pins {}
set north_pins {}
foreach term [$block getBTerms] {
    if {[regexp {^(hit|result)_} [$term getName]]} {
        lappend south_pins [$term getName]
    } else {
        lappend north_pins [$term getName]
    }
}
set_io_pin_constraint -pin_names $north_pins -region top:*
set_io_pin_constraint -pin_names $south_pins -region bottom:*
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

set placed 0
foreach name $south_pins {
    set top_net [[$block findBTerm $name] getNet]
    foreach term [$top_net getITerms] {
        set inst [$term getInst]
        if {[[$inst getMaster] getName] ne "ecmp_partition"} continue
        set box [$term getBBox]
        set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
        place_pin -pin_name $name -layer M5 -location [list $x 0] -pin_size {0.024 0.2} -force_to_die_boundary
        incr placed
        break
    }
}
puts "floorplan: $placed of [llength $south_pins] south ports below their partition pins"

# Power grid, rails to M9, with the partitions joined at their M6 pins
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
# M9 straps stand on a 20 um pitch, so that each rail's 40 um array of feed points falls on its own straps
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 20.0 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The deck wants wider via spacing than pdngen's default arrays above M6
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

define_pdn_grid -name partitions -voltage_domains CORE -macro -cells ecmp_partition -halo [lrepeat 4 $floorplan_halo]
add_pdn_stripe -grid partitions -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid partitions -layers {M7 M8}

define_pdn_grid -name memories -voltage_domains CORE -macro -cells fakeram_256x64 -halo [lrepeat 4 $floorplan_halo]
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
pdngen
