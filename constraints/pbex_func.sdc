# ============================================================================
# pbex_func.sdc : functional mode constraints
# ============================================================================

# Revision B passes its own values through the sign-off mode variables
if {![info exists ::HOLD_UNCERTAINTY]} { set ::HOLD_UNCERTAINTY 0.04 }
if {![info exists ::MAX_TRANSITION]}   { set ::MAX_TRANSITION 1.5 }
if {![info exists ::clock_tree_built]} { set ::clock_tree_built 0 }
if {![info exists ::PORT_DRIVERS]}     { set ::PORT_DRIVERS 1 }

# A speed grade passes its periods through the environment, as sign-off's
# mode variables do, and every other level takes 123.2 and 61.6 MHz
set core_period [expr {[info exists ::env(CORE_PERIOD)] ? $::env(CORE_PERIOD) : 8.1169}]
set axi_period  [expr {[info exists ::env(AXI_PERIOD)] ? $::env(AXI_PERIOD) : 16.2338}]

# ============================================================================
# Clocks
# ============================================================================

# The AXI clock rises with every second core clock edge
create_clock -name core_clk -period $core_period -waveform [list 0 [expr {$core_period / 2}]] [get_ports clk]
create_clock -name axi_clk  -period $axi_period  -waveform [list 0 [expr {$axi_period / 2}]]  [get_ports s_axi_aclk]

if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 0.25                 [all_clocks]
set_clock_uncertainty -hold  $::HOLD_UNCERTAINTY  [all_clocks]

# ============================================================================
# Mode
# ============================================================================

# Functional mode holds the scan shift enable low
set_case_analysis 0 [get_ports scan_en]
# Functional mode holds test mode low, so the reset synchronizers are in use
set_case_analysis 0 [get_ports scan_mode]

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

# ============================================================================
# core_clk interfaces
# ============================================================================

# Equalizer, west edge
set eq_inputs  [get_ports -filter "direction == input"  eq_*]
set eq_outputs [get_ports -filter "direction == output" eq_*]
set_input_delay  {*}$core_edge -max 3.2 $eq_inputs
set_input_delay  {*}$core_edge -min 0.0 $eq_inputs
set_output_delay {*}$core_edge -max 3.2 $eq_outputs
set_output_delay {*}$core_edge -min 0.0 $eq_outputs

# Map bytes from the decoder, east edge
set map_inputs  [get_ports -filter "direction == input"  map_*]
set map_outputs [get_ports -filter "direction == output" map_*]
set_input_delay  {*}$core_edge -max 4.1 $map_inputs
set_input_delay  {*}$core_edge -min 0.0 $map_inputs
set_output_delay {*}$core_edge -max 4.1 $map_outputs
set_output_delay {*}$core_edge -min 0.0 $map_outputs

# LLR beats to the decoder, east edge
set llr_inputs  [get_ports -filter "direction == input"  llr_*]
set llr_outputs [get_ports -filter "direction == output" llr_*]
set_input_delay  {*}$core_edge -max 4.1 $llr_inputs
set_input_delay  {*}$core_edge -min 0.0 $llr_inputs
set_output_delay {*}$core_edge -max 4.1 $llr_outputs
set_output_delay {*}$core_edge -min 0.0 $llr_outputs

# ============================================================================
# axi_clk interface
# ============================================================================

set axi_inputs  [get_ports {s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata* s_axi_wstrb* s_axi_bready
                            s_axi_arvalid s_axi_araddr* s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready s_axi_rvalid
                            s_axi_rdata* s_axi_rresp*}]
set_input_delay  {*}$axi_edge -max 7.3 $axi_inputs
set_input_delay  {*}$axi_edge -min 0.0 $axi_inputs
set_output_delay {*}$axi_edge -max 7.3 $axi_outputs
set_output_delay {*}$axi_edge -min 0.0 $axi_outputs

# ============================================================================
# Resets
# ============================================================================

# rst_n is asserted without a clock. It clears the two flops of u_core_reset,
# whose output resets the core domain at once. In revision F data logic of
# either clock takes it only through the two flops of u_core_level, while
# revisions A to E also clear u_core_up_sync with it. Its paths are bounded
# by one core period instead of being timed to an edge, and have no hold
# check because the reset has no clock to hold against.
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n]
# Same reason as the bound above: rst_n has no clock to hold against
set_false_path -hold -from [get_ports rst_n]

# s_axi_aresetn is asserted without a clock. It clears the two flops of
# u_axi_reset, whose output resets the AXI domain at once. In revision F data
# logic of either clock takes it only through the two flops of u_axi_level,
# while revisions A to E also clear u_axi_up_sync with it, whose output the
# core takes as data. It is bounded by one core period like rst_n.
set_max_delay -ignore_clock_latency $core_period -from [get_ports s_axi_aresetn]
# Same reason as the bound above: s_axi_aresetn has no clock to hold against
set_false_path -hold -from [get_ports s_axi_aresetn]

# ============================================================================
# Scan ports
# ============================================================================

# The chains only shift in shift mode, so here scan_in reaches nothing but
# the held scan inputs of the first flops, and scan_out only mirrors a core
# or AXI register. Neither has a budget in this mode, so each is bounded by
# one core period instead, and shift mode times them against the tester.
set_max_delay -ignore_clock_latency $core_period -from [get_ports scan_in*]
# Same reason as the bound above: scan_in has no functional hold requirement
set_false_path -hold -from [get_ports scan_in*]
# Same reason as the bound on scan_in: scan_out only mirrors a register here
set_max_delay -ignore_clock_latency $core_period -to [get_ports scan_out*]
# Same reason as the bound on scan_in: scan_out has no functional hold requirement
set_false_path -hold -to [get_ports scan_out*]
