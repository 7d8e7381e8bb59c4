# ============================================================================
# finish.tcl : final checks, database, DEF, netlist and timing
# ============================================================================

source [file join [file dirname [file normalize [info script]]] common.tcl]

set ::clock_tree_built 1
load_checkpoint
set_kit_via_resistance
router_hook parasitics

set final_dir [file dirname $::env(OUT_DB)]
file mkdir $final_dir

# ============================================================================
# Checks
# ============================================================================

global_connect
check_placement -verbose
check_antennas -report_file $report_dir/6_final.antenna.rpt

# ============================================================================
# Database, DEF and netlist
# ============================================================================

# Written ahead of extraction, which drops the router's patches
save_checkpoint
write_def $final_dir/pbex.def
write_verilog -remove_cells $fill_cells $final_dir/pbex.v

# ============================================================================
# Timing on extracted wires
# ============================================================================

annotate_extracted 6_final
read_sdc $sdc_func

set file $report_dir/6_final.summary.rpt
report_worst_slack -max -digits 3 > $file
report_tns -max -digits 3 >> $file
report_worst_slack -min -digits 3 >> $file
report_tns -min -digits 3 >> $file
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -group_path_count 10 -endpoint_path_count 1 \
    -format end -digits 3 >> $file
  report_checks -path_delay min -corner $corner -group_path_count 10 -endpoint_path_count 1 \
    -format end -digits 3 >> $file
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
set channel [open $file a]
foreach clock {core_clk axi_clk} {
  foreach corner {slow fast} {
    puts $channel [format "%s mean arrival at %s: %.3f ns" $clock $corner [mean_clock_arrival $clock $corner]]
  }
}
close $channel

report_stage_timing 6_final
