# ==============================================================================
# dp_timing.tcl
# Register-to-register timing of one synthesized unit
# ==============================================================================

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set out $::env(DP_OUT)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_liberty $::env(DP_LIB)
read_verilog $out.v
link_design $::env(DP_TOP)
source $platform/setRC.tcl

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

create_clock -name clk -period 7.5 [get_ports clk]
set_clock_uncertainty -setup 0.225 [get_clocks clk]
set_timing_derate -late 1.05
set_driving_cell -lib_cell sg13g2_buf_2 [delete_from_list [all_inputs] [get_ports clk]]
set_load 0.005 [all_outputs]

# ------------------------------------------------------------------------------
# Repair without placement
# ------------------------------------------------------------------------------

# The mapper's buffers are removed and the nets repaired again, as the flow
# does at floorplan. No wire is placed, so wire delay is not included.
remove_buffers
report_cell_usage
report_design_area
set_max_fanout 16 [current_design]
repair_design
repair_timing -setup -skip_pin_swap

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

set registers_from [all_registers -clock_pins]
set registers_to [all_registers -data_pins]
report_checks -path_delay max -from $registers_from -to $registers_to -format full -digits 3
report_checks -path_delay max -from $registers_from -to $registers_to -group_path_count 20 -endpoint_path_count 1 -format end
report_worst_slack -max -digits 3
