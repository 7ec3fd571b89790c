# Hold repair at one corner
source flow/lib/common.tcl
source flow/lib/backend.tcl
source flow/$::level/setup.tcl

set corner $::env(HOLD_CORNER)
read_db $::env(HOLD_DB)
load_libraries 0 $corner
read_constraints
set_parasitic_estimates
set_routing_layers -signal M2-$route_max_layer -clock M4-$route_max_layer
set_dont_use $place_dont_use
set ::clock_tree_built 1
read_flow_constraints
estimate_parasitics -placement

# Repair hold, scan enable first
delay_scan_enable scan_en $cts_hold_buffer $eco_hold_margin 12
repair_hold $cts_hold_margin 20
set_placement_padding -global -left $place_padding -right $place_padding
detailed_placement
mirror_cells
check_placement -verbose
global_connect
estimate_parasitics -placement

report_cells $::env(HOLD_STAGE)
report_stage_timing $::env(HOLD_STAGE)_$corner
report_clock_tree $::env(HOLD_STAGE)_$corner
write_db $::env(HOLD_OUTPUT)
puts "flow: wrote $::env(HOLD_OUTPUT)"
