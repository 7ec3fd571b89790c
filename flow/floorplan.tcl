# Floorplan stage
source flow/lib/common.tcl
source flow/$::level/setup.tcl

load_libraries
read_verilog $::build/1_synth.v
link_design $::level
read_constraints

source flow/$::level/floorplan.tcl

report_cells 2_floorplan
report_stage_timing 2_floorplan
write_stage 2_floorplan
