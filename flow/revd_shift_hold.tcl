# ============================================================================
# revd_shift_hold.tcl : hold repair in scan shift mode
# ============================================================================
# Sourced by route.tcl inside its repair on extracted wires

# The functional constraints hold scan_en low and take the scan and reset
# ports' hold out of timing. Their exceptions go, the shift constraints are
# read over the rest, and the functional ones come back for the rest of the
# stage, without the port delays that only shift mode gives.
unset_path_exceptions -from [get_ports {rst_n s_axi_aresetn scan_in*}]
unset_path_exceptions -to [get_ports scan_out*]
read_sdc $::env(SDC_SHIFT)
set shift_hold_before [worst_slack -min]
repair_timing -hold -hold_margin $shift_hold_margin -max_buffer_percent $hold_buffer_percent \
  {*}[router_options routed_hold_repair]
set shift_hold_after [worst_slack -min]
read_sdc $sdc_func
unset_input_delay -clock core_clk [get_ports {rst_n scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
unset_output_delay -clock core_clk [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
unset_input_delay -clock axi_clk [get_ports {s_axi_aresetn scan_in[7]}]
unset_output_delay -clock axi_clk [get_ports scan_out[7]]

set file [open $report_dir/5_route.shift_hold.rpt w]
puts $file [format "shift mode hold before repair %+.3f ns, after %+.3f ns (margin %.3f ns)" \
  $shift_hold_before $shift_hold_after $shift_hold_margin]
close $file
puts [exec cat $report_dir/5_route.shift_hold.rpt]
