# ============================================================================
# place_detail.tcl : port buffers, design repair and legal placement
# ============================================================================

source [file join [file dirname [file normalize [info script]]] common.tcl]

load_checkpoint

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

estimate_parasitics -placement

# ============================================================================
# Port buffers
# ============================================================================

buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell

# The mode ports are held constant here, which buffer_ports leaves out
foreach port [list $scan_enable_port scan_mode] {
  insert_buffer -net $port -buffer_cell $port_buffer_cell \
    -buffer_name ${port}_port_buffer -net_name ${port}_buffered
}

# ============================================================================
# Repair
# ============================================================================

# Repair leaves a net that is held constant as it is, and scan_en is held
# low in this mode. The case is lifted for the repair to give it its tree.
unset_case_analysis [get_ports $scan_enable_port]
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
set_case_analysis 0 [get_ports $scan_enable_port]

# ============================================================================
# Legal placement
# ============================================================================

detailed_placement
optimize_mirroring
check_placement -verbose

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -placement
report_stage_timing 3_2_place

# Column and burst table reads into their capture registers
set srams [get_cells -filter "ref_name == $column_macro || ref_name == $table_macro" *]
set file $report_dir/3_2_place.sram.rpt
report_checks -path_delay max -corner slow -from $srams -group_path_count 20 \
  -endpoint_path_count 1 -format end > $file
report_checks -path_delay max -corner slow -from $srams -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 >> $file

# Slot step of the sequencer, register to register
set sequencer [get_cells $sequencer_cells]
set file $report_dir/3_2_place.sequencer.rpt
report_checks -path_delay max -corner slow -from $sequencer -to $sequencer \
  -group_path_count 10 -endpoint_path_count 1 -format end > $file
report_checks -path_delay max -corner slow -from $sequencer -to $sequencer \
  -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $file

# Utilization as the routed database counts it
lassign [design_areas] cell_area macro_area
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set file [open $report_dir/3_2_place.area.rpt w]
puts $file [format "standard cells  %12.0f um2" $cell_area]
puts $file [format "macros          %12.0f um2" $macro_area]
puts $file [format "core            %12.0f um2" $core_area]
puts $file [format "utilization     %12.1f %%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
close $file
puts [exec cat $report_dir/3_2_place.area.rpt]

save_checkpoint
write_def [file rootname $::env(OUT_DB)].def
