# ==============================================================================
# tgen_shift.sdc
# Scan-shift constraints of tgen
# ==============================================================================

source /opt/signoff/sdc.tcl

set shift_period 40.0
set pin_skew     0.15

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk_core -period $shift_period [get_ports clk_core]
create_clock -name clk_cfg  -period $shift_period [get_ports clk_cfg]

set_clock_uncertainty -setup [expr {0.03 * $shift_period}] [get_clocks {clk_core clk_cfg}]
set_clock_uncertainty -hold  0.05 [get_clocks {clk_core clk_cfg}]

# The two clock pins may arrive up to pin_skew apart in either order, which
# adds to the uncertainty wherever a chain passes from one clock to the other.
foreach {from to} {clk_core clk_cfg clk_cfg clk_core} {
    set_clock_uncertainty -setup [expr {0.03 * $shift_period + $pin_skew}] -from [get_clocks $from] -to [get_clocks $to]
    set_clock_uncertainty -hold  [expr {0.05 + $pin_skew}] -from [get_clocks $from] -to [get_clocks $to]
}

# ------------------------------------------------------------------------------
# Test controls
# ------------------------------------------------------------------------------

# Shift holds test mode and the scan enable for the whole load and unload.
set_case_analysis 1 [get_ports {test_mode scan_en}]

# ------------------------------------------------------------------------------
# Derates, drivers and loads
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk_core clk_cfg}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]
set_load 0.025 [all_outputs]

# The SRAM views limit A_DOUT to 6.4e-14 pF, the intended 64 fF written in
# farads. The limit is restated here in picofarads.
set sram_cells [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_64x64_c2_bm_bist"]
set_max_capacitance 0.064 [get_pins -of_objects $sram_cells -filter "direction == output"]

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

# Every port keeps the same budget in shift. The chains start and end on
# clk_core, and the AXI4-Lite ports stay on clk_cfg as in functional mode.
set core_ref [at_mean_arrival clk_core]
set cfg_ref  [at_mean_arrival clk_cfg]

set cfg_in   [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*]
                         s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set cfg_out  [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*]
                         s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set core_in  [get_ports {tone_valid tone_index[*] tone_field[*] tone_value[*] frame_trigger
                         dac_ready scan_en test_mode scan_in[*]}]
set core_out [get_ports {tone_ready dac_valid dac_i[*] dac_q[*] scan_out[*]}]

set_input_delay  {*}$core_ref -max 8.0 $core_in
set_input_delay  {*}$core_ref -min 0.0 $core_in
set_output_delay {*}$core_ref -max 8.0 $core_out
set_output_delay {*}$core_ref -min 0.0 $core_out
set_input_delay  {*}$cfg_ref  -max 8.0 $cfg_in
set_input_delay  {*}$cfg_ref  -min 0.0 $cfg_in
set_output_delay {*}$cfg_ref  -max 8.0 $cfg_out
set_output_delay {*}$cfg_ref  -min 0.0 $cfg_out

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

# In test mode each reset pin bypasses its synchronizer and reaches the
# registers' synchronous resets, so it is timed like any other input.
set_input_delay {*}$core_ref -max 8.0 [get_ports rst_core_n]
set_input_delay {*}$core_ref -min 0.0 [get_ports rst_core_n]
set_input_delay {*}$cfg_ref  -max 8.0 [get_ports rst_cfg_n]
set_input_delay {*}$cfg_ref  -min 0.0 [get_ports rst_cfg_n]
