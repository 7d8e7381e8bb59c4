# ============================================================================
# eco_revc_finish.tcl : revision C budgets, outputs and final timing
# ============================================================================

source [file join [file dirname [file normalize [info script]]] common.tcl]
source $flow_dir/settings_revc.tcl
source $flow_dir/eco_procs.tcl

set ::HOLD_UNCERTAINTY $revc_hold_uncertainty
set ::MAX_TRANSITION   $revc_max_transition
set ::clock_tree_built 1
load_checkpoint
set_kit_via_resistance
router_hook parasitics

set block [ord::get_db_block]
set final_dir [file dirname $::env(OUT_DB)]
file mkdir $final_dir

# ============================================================================
# Budgets
# ============================================================================

set file [open $report_dir/eco_start.state]
set start [read $file]
close $file
set counts [edits $start]

# Hold cells by name and by delay master, as the hold buffer check counts them
set cell_area 0.0
set hold_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / [$block getDbUnitsPerMicron] ** 2}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^hold\d+$} [$inst getName]] || [string match sg13g2_dlygate* [$master getName]]} {
    set hold_area [expr {$hold_area + $area}]
  }
}
set hold_share [expr {100.0 * $hold_area / $cell_area}]

set file [open $report_dir/eco.edits.rpt w]
puts $file [format "placed cells                %8d" [dict get $counts placed]]
foreach kind {added resized moved removed} {
  puts $file [format "cells %-21s %8d" $kind [dict get $counts $kind]]
}
puts $file [format "nets with new pins or cells %8d" [llength [dict get $counts nets]]]
puts $file [format "edited share                %8.2f %%  (budget %.1f %%)" [dict get $counts share] $revc_edit_budget]
puts $file [format "hold cell area              %8.0f um2 of %.0f um2, %.2f %%  (limit %.1f %%)" \
  $hold_area $cell_area $hold_share $revc_hold_area_limit]
close $file
puts [exec cat $report_dir/eco.edits.rpt]

if {[dict get $counts share] > $revc_edit_budget || $hold_share > $revc_hold_area_limit} {
  error "revision C is over its edit or hold area budget"
}

# ============================================================================
# DEF, netlist and constraints
# ============================================================================

# Written ahead of extraction, which drops the router's patches
save_checkpoint
write_def $final_dir/pbex.def
write_verilog -remove_cells $fill_cells $final_dir/pbex.v
file copy -force $build/scan_chains.txt $final_dir/scan_chains.txt

# The views read the mode constraints through these, with revision C's limits
foreach {mode sdc} [list func $sdc_func shift $::env(SDC_SHIFT)] {
  set file [open $final_dir/pbex_$mode.sdc w]
  puts $file "set ::HOLD_UNCERTAINTY $revc_hold_uncertainty"
  puts $file "set ::MAX_TRANSITION $revc_max_transition"
  puts $file "source $sdc"
  close $file
}

# ============================================================================
# Timing on extracted wires
# ============================================================================

annotate_extracted revc_final
set line [timing_line final]
set file [open $report_dir/eco.timing.rpt w]
puts $file [exec cat $report_dir/eco_func.timing.rpt]
puts $file [exec cat $report_dir/eco_shift.timing.rpt]
puts $file $line
close $file
puts [exec cat $report_dir/eco.timing.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/eco_final.limits.rpt
report_stage_timing eco_final

foreach corner {slow fast} {
  if {[worst_slack max $corner] < 0} {
    error "revision C misses setup at the $corner corner"
  }
}
