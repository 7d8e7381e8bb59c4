# ============================================================================
# reset_tree.tcl : core reset recovery, removal and tree depth
# ============================================================================

source [file join [file dirname [file normalize [info script]]] layout_session.tcl]

set check "reset_tree"

# The recovery target of revisions D to F stands in their sign-off
# configurations. Other levels are reported only, for comparison.
set level [env_or LEVEL pbex]
set recovery_limit ""
if {$level in {pbex_revd pbex_reve pbex_revf}} {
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
# Buffers on the core reset
# ============================================================================

# The tree starts at the output of the synchronizer's bypass multiplexer,
# which the second stage of u_core_reset drives beside its scan path,
# directly or through repair buffers
set stage ""
foreach inst [$block getInsts] {
  if {[regexp {^u_core_reset\.stages\\?\[1} [$inst getName]]} {
    set stage $inst
  }
}
if {$stage eq ""} {
  give_up $check "no second stage of u_core_reset"
}
set root ""
set stage_nets [list [[$stage findITerm Q] getNet]]
while {[llength $stage_nets] && $root eq ""} {
  set net [lindex $stage_nets 0]
  set stage_nets [lrange $stage_nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match *mux2* $master] || [string match sg13g2_buf_* $master]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          if {[string match *mux2* $master]} {
            set root [$output getNet]
          } else {
            lappend stage_nets [$output getNet]
          }
        }
      }
    }
  }
}
if {$root eq ""} {
  give_up $check "no multiplexer after u_core_reset"
}

set tree_buffers 0
set tree_area 0.0
set widest 0
set depth 0
set front [list $root]
while {[llength $front]} {
  set next [list]
  foreach net $front {
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        incr tree_buffers
        set tree_area [expr {$tree_area + [master_area [$inst getMaster]]}]
        lappend next [[$inst findITerm X] getNet]
      }
    }
    set widest [expr {max($widest, $loads)}]
  }
  if {[llength $next]} {
    incr depth
  }
  set front $next
}
puts [format "worst recovery at %s, %d cells on the path; reset tree %d buffers (%.0f um2) in %d levels, widest fanout %d" \
  $endpoint $cells $tree_buffers $tree_area $depth $widest]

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
