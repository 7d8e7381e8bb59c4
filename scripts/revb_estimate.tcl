# ============================================================================
# revb_estimate.tcl : revision B edits estimated on revision A
# ============================================================================

source [file join [file dirname [file normalize [info script]]] layout_session.tcl]

set check "revb_estimate"

# Revision B's figures, and the hold slack below which an endpoint counts
set ::HOLD_UNCERTAINTY  0.06
set ::MAX_TRANSITION    1.0
set ::clock_tree_built  1
set hold_margin         0.020
set edit_budget         3.0

# ============================================================================
# Timing at both corners
# ============================================================================

read_corners $check {slow fast}
read_layout $check $build/final/pbex.def
read_constraints $check
set parasitics [read_parasitics $check]
puts "parasitics: $parasitics"

set block [ord::get_db_block]
set instances 0
foreach inst [$block getInsts] {
  if {![physical_only [$inst getMaster]]} {
    incr instances
  }
}
if {$instances == 0} {
  give_up $check "the layout has no instances"
}

# ============================================================================
# Transitions at the slow corner
# ============================================================================

set slow [sta::find_scenes slow]

# Worst slew of a pin at the slow corner, in ns. It is read from the timing
# vertex, because the pin's own properties give the worst of both corners.
proc slow_slew {pin} {
  set worst 0.0
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set text [$vertex slew_scenes_string $edge $::slow max 0 6]
      if {![string is double -strict $text]} {
        give_up $::check "unread slew '$text' at [get_full_name $pin]"
      }
      set worst [expr {max($worst, $text)}]
    }
  }
  return $worst
}

set slow_nets 0
set worst_net ""
set worst_slew 0.0
foreach net [get_nets *] {
  set net_worst 0.0
  foreach pin [get_pins -of_objects $net] {
    set net_worst [expr {max($net_worst, [slow_slew $pin])}]
  }
  if {$net_worst > $::MAX_TRANSITION} {
    incr slow_nets
  }
  if {$net_worst > $worst_slew} {
    set worst_slew $net_worst
    set worst_net [get_full_name $net]
  }
}
puts [format "nets above %.1f ns at slow: %d (worst %.3f ns on %s)" $::MAX_TRANSITION $slow_nets \
  $worst_slew $worst_net]

# ============================================================================
# Hold at the fast corner
# ============================================================================

set paths [find_timing_paths -path_delay min -corner fast -slack_max $hold_margin \
  -group_path_count 1000000 -endpoint_path_count 1]
set hold_endpoints [llength [lsort -unique [lmap path $paths {get_full_name [$path pin]}]]]
set worst_paths [find_timing_paths -path_delay min -corner fast]
if {[llength $worst_paths] == 0} {
  give_up $check "no hold check at the fast corner"
}
set worst_hold [tcl::mathfunc::min {*}[lmap path $worst_paths {sta::time_sta_ui [$path slack]}]]
puts [format "hold endpoints under %.0f ps at fast (%.2f ns uncertainty): %d (worst slack %.3f ns)" \
  [expr {1000 * $hold_margin}] $::HOLD_UNCERTAINTY $hold_endpoints $worst_hold]

# ============================================================================
# Verdict
# ============================================================================

set edits [expr {$slow_nets + $hold_endpoints}]
set share [expr {100.0 * $edits / $instances}]
set passed [expr {$share <= $edit_budget}]
puts [format "%s: %s, %d edits in %d instances, %.2f%% (budget %.0f%%)" \
  $check [expr {$passed ? "PASS" : "FAIL"}] $edits $instances $share $edit_budget]
exit [expr {$passed ? 0 : 1}]
