# ecmp_partition functional mode

# core_clk
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Scan shift is off in functional mode
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memory macros have a typical view only, so they get twice the derate of the cells.
set memory_cells [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $memory_cells
set_timing_derate -late 1.10 -cell_delay $memory_cells
set_timing_derate -late 1.10 -cell_check $memory_cells

# Port drivers and loads
# The timing model for the top is written without the driver, because write_timing_model would add it to every arc.
if {![info exists ::timing_model_view] || !$::timing_model_view} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Hit bus, 650 ps at the top plus 50 ps across it
set hit_inputs [get_ports {hit_valid hit_group hit_acl_override hit_acl_group hit_hash_a hit_hash_b hit_length}]
set_input_delay {*}$outside -max 700 $hit_inputs
set_input_delay {*}$outside -min 0 $hit_inputs
set_output_delay {*}$outside -max 700 [get_ports hit_ready]
set_output_delay {*}$outside -min 0 [get_ports hit_ready]

# Result bus, 450 ps at the top plus 50 ps across it
set result_outputs [get_ports {result_valid result_next_hop result_port result_length}]
set_output_delay {*}$outside -max 500 $result_outputs
set_output_delay {*}$outside -min 0 $result_outputs
set_input_delay {*}$outside -max 550 [get_ports result_ready]
set_input_delay {*}$outside -min 0 [get_ports result_ready]

# North broadcast, registered at both ends
set broadcast_inputs [get_ports {table_valid table_select table_address table_data quality_valid quality_port quality_band time_now time_timeout}]
set_input_delay {*}$outside -max 600 $broadcast_inputs
set_input_delay {*}$outside -min 0 $broadcast_inputs
set_output_delay {*}$outside -max 600 [get_ports table_done]
set_output_delay {*}$outside -min 0 [get_ports table_done]

# Reset and scan
set other_inputs [get_ports {core_rst_n scan_en scan_in}]
set_input_delay {*}$outside -max 500 $other_inputs
set_input_delay {*}$outside -min 0 $other_inputs
set_output_delay {*}$outside -max 500 [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]
