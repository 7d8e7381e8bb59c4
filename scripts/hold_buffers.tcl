# ============================================================================
# hold_buffers.tcl : area of hold repair cells against cell area
# ============================================================================

source [file join [file dirname [file normalize [info script]]] layout_session.tcl]

set check "hold_buffers"

# Hold repair names its buffers hold<N>. Synthesis never uses delay cells,
# so every sg13g2_dlygate in the layout also comes from hold repair.
set hold_prefix  [env_or HOLD_PREFIX hold]
set delay_cells  sg13g2_dlygate*
set limit        10.0

set layout [read_layout $check $build/final/pbex.def]
set block  [ord::get_db_block]

# ============================================================================
# Areas
# ============================================================================

set cell_area 0.0
set hold_area 0.0
set by_name   0
set by_master 0
set hold_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [physical_only $master]} {
    continue
  }
  set area [master_area $master]
  set cell_area [expr {$cell_area + $area}]
  set named   [regexp "^${hold_prefix}\\d+$" [$inst getName]]
  set delayed [string match $delay_cells [$master getName]]
  incr by_name $named
  incr by_master $delayed
  if {$named || $delayed} {
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
  }
}
if {$cell_area <= 0} {
  give_up $check "the layout has no standard cells"
}
set share [expr {100.0 * $hold_area / $cell_area}]

puts [format "standard cells  %12.0f um2" $cell_area]
puts [format "hold cells      %12.0f um2 in %d cells" $hold_area $hold_count]
puts "named ${hold_prefix}<N>: $by_name, delay cells $delay_cells: $by_master"

# ============================================================================
# Verdict
# ============================================================================

set passed [expr {$share < $limit}]
puts [format "%s: %s, %.2f%% of standard-cell area (limit %.0f%%), %d cells of %.0f um2" \
  $check [expr {$passed ? "PASS" : "FAIL"}] $share $limit $hold_count $hold_area]
exit [expr {$passed ? 0 : 1}]
