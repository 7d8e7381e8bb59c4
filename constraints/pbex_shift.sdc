# ============================================================================
# pbex_shift.sdc : scan shift mode constraints
# ============================================================================

# Revision B passes its own values through the sign-off mode variables
if {![info exists ::HOLD_UNCERTAINTY]} { set ::HOLD_UNCERTAINTY 0.04 }
if {![info exists ::MAX_TRANSITION]}   { set ::MAX_TRANSITION 1.5 }
if {![info exists ::clock_tree_built]} { set ::clock_tree_built 0 }
if {![info exists ::PORT_DRIVERS]}     { set ::PORT_DRIVERS 1 }

set shift_period 40.0

# ============================================================================
# Clocks
# ============================================================================

# The tester runs both clocks at 25 MHz with their rising edges together
create_clock -name core_clk -period $shift_period -waveform [list 0 [expr {$shift_period / 2}]] [get_ports clk]
create_clock -name axi_clk  -period $shift_period -waveform [list 0 [expr {$shift_period / 2}]] [get_ports s_axi_aclk]

if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 0.25                 [all_clocks]
set_clock_uncertainty -hold  $::HOLD_UNCERTAINTY  [all_clocks]

# ============================================================================
# Mode
# ============================================================================

# Shift mode holds the scan shift enable high, so the clock gates are transparent
set_case_analysis 1 [get_ports scan_en]
# Shift mode holds test mode high, so the resets bypass their synchronizers
set_case_analysis 1 [get_ports scan_mode]

# ============================================================================
# Ports, derates and limits
# ============================================================================

# A timing model would fold the drivers into every arc, so views go without
if {$::PORT_DRIVERS} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

set_max_transition $::MAX_TRANSITION [current_design]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set axi_edge  [at_mean_arrival axi_clk]

# The tester takes 40% of the shift period on every port
set tester_budget [expr {0.4 * $shift_period}]

# ============================================================================
# core_clk ports
# ============================================================================

# The tester drives rst_n as a timed input here, since the synchronizers are
# bypassed and the reset reaches the core flops directly.
set core_inputs  [get_ports -filter "direction == input"  {eq_* map_* llr_* rst_n}]
set core_outputs [get_ports -filter "direction == output" {eq_* map_* llr_*}]
lappend core_inputs  {*}[get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
lappend core_outputs {*}[get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$core_edge -max $tester_budget $core_inputs
set_input_delay  {*}$core_edge -min 0.0            $core_inputs
set_output_delay {*}$core_edge -max $tester_budget $core_outputs
set_output_delay {*}$core_edge -min 0.0            $core_outputs

# ============================================================================
# axi_clk ports
# ============================================================================

set axi_inputs  [get_ports {s_axi_aresetn s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata* s_axi_wstrb*
                            s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_rready scan_in[7]}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready s_axi_rvalid
                            s_axi_rdata* s_axi_rresp* scan_out[7]}]
set_input_delay  {*}$axi_edge -max $tester_budget $axi_inputs
set_input_delay  {*}$axi_edge -min 0.0            $axi_inputs
set_output_delay {*}$axi_edge -max $tester_budget $axi_outputs
set_output_delay {*}$axi_edge -min 0.0            $axi_outputs
