# ecmp_top scan shift mode

# core_clk at the shift rate
create_clock -name core_clk -period 10000 [get_ports core_clk]

# Every clock gate is open through its test enable, so cfg_clk follows core_clk.
create_generated_clock -name cfg_clk -source [get_ports core_clk] -divide_by 1 \
    [get_pins u_clock_divider.u_clock_gate.u_icg/GCLK]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Hold scan shift on
set_case_analysis 1 [get_ports scan_en]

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

# AXI4-Lite and its reset on cfg_clk, as in functional mode, whose registers the tree clocks later
set cfg_inputs [get_ports {axi_awvalid axi_awaddr axi_wvalid axi_wdata axi_wstrb axi_bready axi_arvalid axi_araddr axi_rready cfg_rst_n}]
set cfg_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp axi_arready axi_rvalid axi_rdata axi_rresp}]
set_input_delay {*}$cfg_outside -max 2000 $cfg_inputs
set_input_delay {*}$cfg_outside -min 0 $cfg_inputs
set_output_delay {*}$cfg_outside -max 2000 $cfg_outputs
set_output_delay {*}$cfg_outside -min 0 $cfg_outputs

# Every core_clk port at the tester's budget
set core_inputs [get_ports {hit_valid hit_group hit_acl_override hit_acl_group hit_hash_a hit_hash_b hit_length result_ready
    load_sample_* depth_sample_* core_rst_n cfg_phase scan_en scan_in}]
set core_outputs [get_ports {hit_ready result_valid result_next_hop result_port result_length scan_out}]
set_input_delay {*}$core_outside -max 2000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 2000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs
