# ============================================================================
# eco_revc_shift.tcl : revision C, hold repair in scan shift mode
# ============================================================================

source [file join [file dirname [file normalize [info script]]] common.tcl]
source $flow_dir/settings_revc.tcl
source $flow_dir/eco_procs.tcl

# Shift mode alone, since the functional constraints take the scan ports'
# hold out of timing
set ::HOLD_UNCERTAINTY $revc_hold_uncertainty
set ::MAX_TRANSITION   $revc_max_transition
set ::clock_tree_built 1
read_kit_libraries
read_db $::env(IN_DB)
read_sdc $::env(SDC_SHIFT)
set_kit_parasitics
set_dont_use $dont_use_cells
set_kit_via_resistance
router_hook parasitics

annotate_extracted revc_shift_start
set timing_lines [list [timing_line "shift"]]
puts [lindex $timing_lines end]

# ============================================================================
# Hold repair
# ============================================================================

if {min([worst_slack min slow], [worst_slack min fast]) < $revc_hold_margin} {
  report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 > $report_dir/eco_shift_start.hold.rpt
  set before [layout_state]
  remove_fillers
  global_route -start_incremental
  set locked [lock_unchanged $before]
  repair_timing -hold -hold_margin $revc_hold_margin -max_buffer_percent $hold_buffer_percent \
    {*}[router_options routed_hold_repair]
  unlock $locked
  legalize $before
  route_edits $before

  annotate_extracted revc_shift_repaired
  lappend timing_lines [timing_line "shift hold"]
  puts [lindex $timing_lines end]
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
}
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 > $report_dir/eco_shift.hold.rpt

save_checkpoint

set file [open $report_dir/eco_shift.timing.rpt w]
puts $file [join $timing_lines \n]
close $file
