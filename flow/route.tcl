# ============================================================================
# route.tcl : global routing, repair, antennas, fill and detailed routing
# ============================================================================

source [file join [file dirname [file normalize [info script]]] common.tcl]

set ::clock_tree_built 1
load_checkpoint
set_kit_via_resistance
router_hook parasitics

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Port budgets are taken again once wires are estimated
estimate_parasitics -placement
read_sdc $sdc_func

# ============================================================================
# Global routing
# ============================================================================

# Global routing leaves 30% of the Metal2 and Metal3 tracks and 15% of the
# Metal4 and Metal5 tracks free (layer_adjustments), so that detailed
# routing keeps room for pin access and vias. The reserve is below the usual
# one because the vertical channel between the macro columns is the only way
# north and south through the array on Metal2 and Metal4, since the macros
# block Metal1 to Metal4 and Metal5 runs east and west. A region adjustment
# only adds to the layer's cut, so the channel cannot keep a smaller reserve
# than the rest of the core.
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# The router writes a congestion report only where it overflows, so an
# earlier run's reports go first
file delete $report_dir/5_1_grt.congestion.rpt $report_dir/5_2_grt.congestion.rpt
global_route -guide_file $build/route.guide -congestion_iterations 100 \
  -congestion_report_file $report_dir/5_1_grt.congestion.rpt -verbose

estimate_parasitics -global_routing
report_stage_timing 5_1_grt

# ============================================================================
# Repair on global routes
# ============================================================================

# The mode ports are held constant, and repair leaves such nets as they are,
# so their case is lifted for it. The scan enable tree crosses the vertical
# channel and needs its slew repaired like any other net.
global_route -start_incremental
unset_case_analysis [get_ports $mode_ports]
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
set_case_analysis 0 [get_ports $mode_ports]
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/5_2_grt.congestion.rpt

# ============================================================================
# Antennas
# ============================================================================

repair_antennas $antenna_cell -ratio_margin $antenna_margin
detailed_placement
check_placement -verbose
check_antennas -report_file $report_dir/5_2_grt.antenna.rpt

estimate_parasitics -global_routing
report_stage_timing 5_2_grt

# ============================================================================
# Fill
# ============================================================================

# Plain fill cells only, since the decap cells break Metal1 spacing (M1.b)
filler_placement $fill_cells
global_connect
check_placement -verbose

# ============================================================================
# Detailed routing
# ============================================================================

detailed_route -bottom_routing_layer $bottom_route_layer -top_routing_layer $top_signal_layer \
  -output_drc $report_dir/5_route.drc.rpt -or_seed $route_seed -verbose 1

# ============================================================================
# Repair on extracted wires
# ============================================================================

# Routed clock wires can leave the AXI tree late against the core tree, and
# the AXI delay chain, nearly all cell delay, is then trimmed at its root
# end. The cell next to the port stays, since it counts as a port buffer.
# Detours around the vertical channel also leave a few long nets over the
# slew limit. Both are mended in one round, and the touched nets are routed
# again.
annotate_extracted 5_route_repair

proc rise_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}

# Chain from the port to the tree's root buffer
set chain [list]
set net [[$block findBTerm $axi_clock_port] getNet]
while {1} {
  set loads [list]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] != 1 || ![string match axi_clock_delay_* [[lindex $loads 0] getName]]} {
    break
  }
  lappend chain [lindex $loads 0]
  set net [[[lindex $loads 0] findITerm X] getNet]
}

set gap [expr {[mean_clock_arrival core_clk $gap_corner] - [mean_clock_arrival axi_clk $gap_corner]}]
set trim [list]
if {[llength $chain] > 0} {
  set first [get_pins [[lindex $chain 0] getName]/A]
  set last  [get_pins [[lindex $chain end] getName]/X]
  set step  [expr {([rise_arrival $last $gap_corner] - [rise_arrival $first $gap_corner]) / [llength $chain]}]
  set count [expr {min([llength $chain] - 1, max(0, round(-$gap / $step)))}]
  set trim  [lmap inst [lrange $chain [expr {[llength $chain] - $count}] end] {$inst getName}]
  puts [format "AXI tree trim: gap %+.3f ns at the %s corner, %.3f ns a cell, %d of %d cells out" \
    $gap $gap_corner $step [llength $trim] [llength $chain]]
}

remove_fillers
global_route -start_incremental
if {[llength $trim] > 0} {
  unset_dont_touch [get_cells $trim]
  remove_buffers [get_cells $trim]
}
unset_case_analysis [get_ports $mode_ports]
repair_design -slew_margin $routed_slew_margin -cap_margin $repair_cap_margin
set_case_analysis 0 [get_ports $mode_ports]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent \
  {*}[router_options routed_hold_repair]
level_step routed_repair
detailed_placement
global_route -end_incremental
filler_placement $fill_cells
global_connect
check_placement -verbose

detailed_route -bottom_routing_layer $bottom_route_layer -top_routing_layer $top_signal_layer \
  -output_drc $report_dir/5_route.drc.rpt -or_seed $route_seed -verbose 1

check_antennas -report_file $report_dir/5_route.antenna.rpt

# ============================================================================
# Reports
# ============================================================================

# Written ahead of extraction, which drops the router's patches
save_checkpoint

annotate_extracted 5_route
report_stage_timing 5_route

set file [open $report_dir/5_route.clock.rpt w]
foreach corner {slow fast} {
  set core_mean [mean_clock_arrival core_clk $corner]
  set axi_mean  [mean_clock_arrival axi_clk $corner]
  puts $file [format "%-5s core_clk mean %6.3f ns  axi_clk mean %6.3f ns  gap %+6.3f ns" \
    $corner $core_mean $axi_mean [expr {$core_mean - $axi_mean}]]
}
close $file
puts [exec cat $report_dir/5_route.clock.rpt]
