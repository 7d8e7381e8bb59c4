# ============================================================================
# cts.tcl : clock trees, timing repair and legal placement
# ============================================================================

source [file join [file dirname [file normalize [info script]]] common.tcl]

load_checkpoint
set_kit_via_resistance
router_hook parasitics

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

estimate_parasitics -placement

# ============================================================================
# Clock trees
# ============================================================================

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size {*}[router_options clock_tree_synthesis]
level_step clock_tree

# Port budgets count from the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ============================================================================
# AXI tree latency
# ============================================================================

# The AXI tree reaches 57 registers and comes out about 0.55 ns earlier than
# the core tree at the fast corner, which the AXI-to-core crossings cannot
# hold. A chain of buffers at its root delays it to the core tree's mean, so
# that both trees scale alike between the corners.
set core_mean [mean_clock_arrival core_clk $gap_corner]
set root_net  [[$block findBTerm $axi_clock_port] getNet]
set root_load [lindex [get_pins -of_objects [get_nets [$root_net getName]] -filter "direction == input"] 0]
set root_inst [$block findInst [get_full_name [get_cells -of_objects $root_load]]]
set location  [lmap value [$root_inst getLocation] {expr {$value / double($dbu)}}]

set delay_cells [list]
set gap  [expr {$core_mean - [mean_clock_arrival axi_clk $gap_corner]}]
set step 0.0
while {$gap > $step / 2 && [llength $delay_cells] < $axi_delay_max_cells} {
  set index [llength $delay_cells]
  lappend delay_cells [insert_buffer -net [$root_net getName] -buffer_cell $axi_delay_cell \
    -buffer_name axi_clock_delay_$index -net_name axi_clock_delayed_$index -location $location]
  estimate_parasitics -placement
  set last $gap
  set gap  [expr {$core_mean - [mean_clock_arrival axi_clk $gap_corner]}]
  set step [expr {$last - $gap}]
}
set_dont_touch $delay_cells
puts [format "AXI tree delay: %d cells, gap %.3f ns at the %s corner" [llength $delay_cells] $gap $gap_corner]

# ============================================================================
# Timing repair
# ============================================================================

repair_timing -setup -setup_margin $setup_margin
level_step hold_repair
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent

detailed_placement
optimize_mirroring
check_placement -verbose

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -placement
report_stage_timing 4_cts

set file $report_dir/4_cts.hold.rpt
report_worst_slack -min -digits 3 > $file
foreach corner {slow fast} {
  report_checks -path_delay min -corner $corner -group_path_count 20 -endpoint_path_count 1 \
    -format end -digits 3 >> $file
}
report_checks -path_delay min -corner fast -format full_clock_expanded -digits 3 >> $file

set file [open $report_dir/4_cts.clock.rpt w]
foreach corner {slow fast} {
  set core_mean [mean_clock_arrival core_clk $corner]
  set axi_mean  [mean_clock_arrival axi_clk $corner]
  puts $file [format "%-5s core_clk mean %6.3f ns  axi_clk mean %6.3f ns  gap %+6.3f ns" \
    $corner $core_mean $axi_mean [expr {$core_mean - $axi_mean}]]
}
close $file
report_clock_latency -clock core_clk -corner slow >> $report_dir/4_cts.clock.rpt
report_clock_latency -clock core_clk -corner fast >> $report_dir/4_cts.clock.rpt
puts [exec cat $report_dir/4_cts.clock.rpt]

save_checkpoint
write_def [file rootname $::env(OUT_DB)].def
