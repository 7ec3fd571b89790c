# Detailed route stage
source flow/lib/common.tcl
source flow/lib/backend.tcl
source flow/$::level/setup.tcl

read_db $::build/5_1_grt.odb
set_thread_count $route_threads

set_routing_layers -signal M2-$route_max_layer -clock M4-$route_max_layer
detailed_route \
    -droute_end_iter 8 \
    -output_drc $::reports/5_2_route_drc.rpt \
    -verbose 1
report_route_violations 5_2_route

write_stage 5_2_route
