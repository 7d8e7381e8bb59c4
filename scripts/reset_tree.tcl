# ============================================================================
# reset_tree.tcl : core reset recovery, removal and tree depth
# ============================================================================

source [file join [file dirname [file normalize [info script]]] layout_session.tcl]

set check "reset_tree"

# Revision D's recovery target stands in its sign-off configuration. Other
# levels are reported only, for comparison.
set level [env_or LEVEL pbex]
set recovery_limit ""
if {$level eq "pbex_revd"} {
  set recovery_limit [level_target $check $level recovery_slack_min_ns]
}
set corner [env_or CORNER slow]

read_corners $check $corner
set layout [read_layout $check $build/final/pbex.def]
set ::clock_tree_built 1
read_constraints $check
set parasitics [read_parasitics $check]
puts "parasitics: $parasitics"

# ============================================================================
# Recovery and removal at the core registers' reset pins
# ============================================================================

set block [ord::get_db_block]
set reset_pins [get_pins -quiet */RESET_B]
if {[llength $reset_pins] == 0} {
  give_up $check "no reset pins in the layout"
}

# Slack and endpoint of the worst path, and the cells that it passes from the
# launching register's output to the reset pin
proc worst_path {kind} {
  with_output_to_variable text [list report_checks -path_delay $kind -to $::reset_pins \
    -format full_clock_expanded -fields {fanout cap slew} -digits 3]
  puts $text
  if {![regexp {([-0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
    give_up $::check "no $kind path ends at a reset pin"
  }
  regexp {Endpoint: (\S+)} $text -> endpoint
  set cells 0
  set launched 0
  foreach line [split $text \n] {
    if {[string match "*data arrival time*" $line]} {
      break
    }
    if {$launched && [regexp {^\s+\d+\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ [\^v] } $line]} {
      incr cells
    }
    if {[regexp {/Q \(} $line]} {
      set launched 1
    }
  }
  return [list $slack $endpoint $cells]
}

lassign [worst_path max] recovery_slack endpoint cells
lassign [worst_path min] removal_slack

# ============================================================================
# Tree built by the flow
# ============================================================================

set tree_buffers 0
set widest 0
foreach inst [$block getInsts] {
  if {![string match reset_tree_* [$inst getName]]} {
    continue
  }
  incr tree_buffers
  set net [[$inst findITerm X] getNet]
  if {$net ne "NULL"} {
    set widest [expr {max($widest, [llength [$net getITerms]] - 1)}]
  }
}
puts [format "worst recovery at %s, %d cells on the path; tree buffers %d, widest fanout %d" \
  $endpoint $cells $tree_buffers $widest]

# ============================================================================
# Verdict
# ============================================================================

if {$recovery_limit eq ""} {
  set passed 1
  set judged "reported only"
} else {
  set passed [expr {$recovery_slack >= $recovery_limit}]
  set judged [format "limit %.1f ns" $recovery_limit]
}
puts [format "%s %s: %s, %s recovery slack %+.3f ns (%s), removal slack %+.3f ns" \
  $check $corner [expr {$passed ? "PASS" : "FAIL"}] $level $recovery_slack $judged $removal_slack]
exit [expr {$passed ? 0 : 1}]
