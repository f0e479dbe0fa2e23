# ==============================================================================
# tgen_func.sdc
# Functional-mode constraints of tgen
# ==============================================================================

source /opt/signoff/sdc.tcl

# The grade's periods come from the sign-off configuration's mode variables
# or from TGEN_CORE_PERIOD and TGEN_CFG_PERIOD. With neither, reading stops
# rather than take one grade's periods for the other's.
proc tgen_period {name} {
    foreach candidate [list ::$name ::env($name) ::env(TGEN_$name)] {
        if {[info exists $candidate]} { return [set $candidate] }
    }
    error "tgen_func.sdc: $name is not set (a \[\[mode\]\] variable, or TGEN_$name in the environment)"
}
set core_period [tgen_period CORE_PERIOD]
set cfg_period  [tgen_period CFG_PERIOD]
if {abs($cfg_period - 2.0 * $core_period) > 1e-6} {
    error "tgen_func.sdc: clk_cfg ($cfg_period ns) is not clk_core ($core_period ns) divided by two"
}
set pin_skew    0.15

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_cfg  -period $cfg_period  [get_ports clk_cfg]

set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks clk_core]
set_clock_uncertainty -setup [expr {0.03 * $cfg_period}]  [get_clocks clk_cfg]
set_clock_uncertainty -hold  0.05 [get_clocks {clk_core clk_cfg}]

# The two clock pins may arrive up to pin_skew apart in either order. Paths
# between the clocks carry the larger setup uncertainty plus that allowance.
set cross_setup [expr {0.03 * $cfg_period + $pin_skew}]
set cross_hold  [expr {0.05 + $pin_skew}]
foreach {from to} {clk_core clk_cfg clk_cfg clk_core} {
    set_clock_uncertainty -setup $cross_setup -from [get_clocks $from] -to [get_clocks $to]
    set_clock_uncertainty -hold  $cross_hold  -from [get_clocks $from] -to [get_clocks $to]
}

# ------------------------------------------------------------------------------
# Test controls
# ------------------------------------------------------------------------------

if {![info exists ::env(TGEN_SCAN_FREE)]} {
    # Scan is off in this mode. The flow sets TGEN_SCAN_FREE and leaves both
    # controls free, so that chain paths are timed and get hold repair there.
    set_case_analysis 0 [get_ports {test_mode scan_en}]
}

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
# Tone updates and frame trigger (clk_core)
# ------------------------------------------------------------------------------

set core_ref [at_mean_arrival clk_core]

set tone_in  [get_ports {tone_valid tone_index[*] tone_field[*] tone_value[*]}]
set_input_delay  {*}$core_ref -max 3.4 $tone_in
set_input_delay  {*}$core_ref -min 0.0 $tone_in
set_output_delay {*}$core_ref -max 3.4 [get_ports tone_ready]
set_output_delay {*}$core_ref -min 0.0 [get_ports tone_ready]

set_input_delay  {*}$core_ref -max 3.0 [get_ports frame_trigger]
set_input_delay  {*}$core_ref -min 0.0 [get_ports frame_trigger]

# ------------------------------------------------------------------------------
# DAC stream (clk_core)
# ------------------------------------------------------------------------------

set dac_out [get_ports {dac_valid dac_i[*] dac_q[*]}]
set_input_delay  {*}$core_ref -max 3.75 [get_ports dac_ready]
set_input_delay  {*}$core_ref -min 0.0  [get_ports dac_ready]
set_output_delay {*}$core_ref -max 3.75 $dac_out
set_output_delay {*}$core_ref -min 0.0  $dac_out

# ------------------------------------------------------------------------------
# Test ports (clk_core)
# ------------------------------------------------------------------------------

# The chain ends have no budget in this mode. Half the core period keeps them
# short, so that the shift budget holds with room to spare. scan_en and
# test_mode get no delay. Sign-off holds both by case analysis in every mode,
# and the flow leaves them untimed rather than repair a static net of several
# thousand loads against the core period.
set test_in  [get_ports {scan_in[*]}]
set test_out [get_ports {scan_out[*]}]
set test_budget [expr {0.5 * $core_period}]
set_input_delay  {*}$core_ref -max $test_budget $test_in
set_input_delay  {*}$core_ref -min 0.0  $test_in
set_output_delay {*}$core_ref -max $test_budget $test_out
set_output_delay {*}$core_ref -min 0.0  $test_out

# ------------------------------------------------------------------------------
# AXI4-Lite (clk_cfg)
# ------------------------------------------------------------------------------

set cfg_ref [at_mean_arrival clk_cfg]

set axi_in  [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*]
                        s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_out [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*]
                        s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay  {*}$cfg_ref -max 6.0 $axi_in
set_input_delay  {*}$cfg_ref -min 0.0 $axi_in
set_output_delay {*}$cfg_ref -max 6.0 $axi_out
set_output_delay {*}$cfg_ref -min 0.0 $axi_out

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

# Each reset pin is sampled by its domain's two-flip-flop synchronizer, which
# applies both assertion and release synchronously. The zero input delay names
# its clock for check_setup, and the bound below replaces the path requirement.
set_input_delay {*}$core_ref 0.0 [get_ports rst_core_n]
set_input_delay {*}$cfg_ref  0.0 [get_ports rst_cfg_n]
# The resets are asynchronous, so only the wire to the registers is bound.
# Test mode passes a reset straight to the registers' reset pins.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_core_n rst_cfg_n}] -to [all_registers]
# Hold means nothing for an asynchronous input. The bound above stays.
set_false_path -hold -from [get_ports {rst_core_n rst_cfg_n}] -to [all_registers]
