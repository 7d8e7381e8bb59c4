# ============================================================================
# utilization.tcl : core utilization and aspect of a layout
# ============================================================================

source [file join [file dirname [file normalize [info script]]] layout_session.tcl]

set check "utilization"

# The routed window is 1.5 points either side of the target. One point is
# 36,800 um2 of core, about the 35,000 um2 of tree and hold cells that the
# outline was sized for. Before routing the figure is only reported.
set target_utilization  53.0
set utilization_window  1.5
set target_aspect       1.6
set aspect_tolerance    0.02

# Revisions D to F fill the chip's smaller slot, and the target was fixed from
# D's first routed database
set level [env_or LEVEL pbex]
if {$level in {pbex_revd pbex_reve pbex_revf}} {
  set target_utilization 62.0
}

set layout [read_layout $check $build/final/pbex.def]
set block  [ord::get_db_block]

# Routed when any signal net has wires, unless ROUTED says otherwise
set routed [env_or ROUTED [layout_routed]]

# ============================================================================
# Areas
# ============================================================================

set cell_area  0.0
set macro_area 0.0
set skipped    0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
  } elseif {[physical_only $master]} {
    incr skipped
  } else {
    set cell_area [expr {$cell_area + [master_area $master]}]
  }
}

set dbu    [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]
set width  [expr {double([$core dx]) / $dbu}]
set height [expr {double([$core dy]) / $dbu}]
if {$width <= 0 || $height <= 0} {
  give_up $check "the layout has no core area"
}
set core_area   [expr {$width * $height}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set aspect      [expr {$width / $height}]

puts [format "standard cells  %12.0f um2" $cell_area]
puts [format "macros          %12.0f um2" $macro_area]
puts [format "core            %12.0f um2 (%.2f x %.2f um)" $core_area $width $height]
puts "fill, decap and tap cells left out: $skipped"

# ============================================================================
# Verdict
# ============================================================================

set aspect_ok [expr {abs($aspect / $target_aspect - 1.0) <= $aspect_tolerance}]
set utilization_ok [expr {abs($utilization - $target_utilization) <= $utilization_window}]
if {$routed} {
  set passed [expr {$aspect_ok && $utilization_ok}]
  set judged [format "target %.1f%% +- %.1f" $target_utilization $utilization_window]
} else {
  set passed $aspect_ok
  set judged "not routed, reported only"
}
puts [format "%s: %s, %s utilization %.2f%% (%s), core aspect %.3f:1 (target %.1f within %.0f%%)" \
  $check [expr {$passed ? "PASS" : "FAIL"}] $level $utilization $judged $aspect $target_aspect \
  [expr {100 * $aspect_tolerance}]]
exit [expr {$passed ? 0 : 1}]
