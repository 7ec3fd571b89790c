# ecmp_top functional mode

# core_clk
create_clock -name core_clk -period 1000 [get_ports core_clk]

# cfg_clk passes every other core_clk pulse. It is created on the clock gate
# output, because the tree builder crashes on a clock created at a divider register.
create_generated_clock -name cfg_clk -source [get_ports core_clk] -edges {1 2 5} \
    [get_pins u_clock_divider.u_clock_gate.u_icg/GCLK]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Scan shift is off in functional mode
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memory macros have a typical view only, so they get twice the derate of the cells.
set memory_cells [get_lib_cells */fakeram_256x64]
set_timing_derate -early 0.90 -cell_delay $memory_cells
set_timing_derate -late 1.10 -cell_delay $memory_cells
set_timing_derate -late 1.10 -cell_check $memory_cells

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set cfg_outside [at_mean_arrival cfg_clk]

# Hit bus from the lookup stage
set hit_inputs [get_ports {hit_valid hit_group hit_acl_override hit_acl_group hit_hash_a hit_hash_b hit_length}]
set_input_delay {*}$core_outside -max 650 $hit_inputs
set_input_delay {*}$core_outside -min 0 $hit_inputs
set_output_delay {*}$core_outside -max 650 [get_ports hit_ready]
set_output_delay {*}$core_outside -min 0 [get_ports hit_ready]

# Result bus to the next-hop stage
set result_outputs [get_ports {result_valid result_next_hop result_port result_length}]
set_output_delay {*}$core_outside -max 450 $result_outputs
set_output_delay {*}$core_outside -min 0 $result_outputs
set_input_delay {*}$core_outside -max 500 [get_ports result_ready]
set_input_delay {*}$core_outside -min 0 [get_ports result_ready]

# Load and queue-depth samples
set sample_inputs [get_ports {load_sample_valid load_sample_port load_sample_value depth_sample_valid depth_sample_port depth_sample_value}]
set_input_delay {*}$core_outside -max 500 $sample_inputs
set_input_delay {*}$core_outside -min 0 $sample_inputs

# AXI4-Lite on cfg_clk, with its reset
set axi_inputs [get_ports {axi_awvalid axi_awaddr axi_wvalid axi_wdata axi_wstrb axi_bready axi_arvalid axi_araddr axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp axi_arready axi_rvalid axi_rdata axi_rresp}]
set_input_delay {*}$cfg_outside -max 900 $axi_inputs
set_input_delay {*}$cfg_outside -min 0 $axi_inputs
set_output_delay {*}$cfg_outside -max 900 $axi_outputs
set_output_delay {*}$cfg_outside -min 0 $axi_outputs
set_input_delay {*}$cfg_outside -max 500 [get_ports cfg_rst_n]
set_input_delay {*}$cfg_outside -min 0 [get_ports cfg_rst_n]

# Core reset, clock phase and scan
set other_inputs [get_ports {core_rst_n cfg_phase scan_en scan_in}]
set_input_delay {*}$core_outside -max 500 $other_inputs
set_input_delay {*}$core_outside -min 0 $other_inputs
set_output_delay {*}$core_outside -max 500 [get_ports scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out]
