# ============================================================================
# reve_estimate.tcl : revision E timing before the edit
# ============================================================================

source [file join [file dirname [file normalize [info script]]] layout_session.tcl]
source $root/flow/settings_reve.tcl
source $root/flow/reve_procs.tcl

set check "estimate"

# One corner a session, as sign-off times it: setup at slow, hold at fast
set corner [env_or CORNER slow]
set spef   $::env(SPEF)
if {![file exists $spef]} {
  give_up $check "no parasitics at $spef"
}
read_corners $check $corner
set layout [read_layout $check $::env(DEF)]
set block [ord::get_db_block]

# ============================================================================
# Change
# ============================================================================

# The form is made of spares in the session alone. Its touched nets are left
# out of the extraction and carry, as a lumped load, the spanning tree of
# their pins at the signal wire capacitance, scaled as the extraction is. A
# net that only gains pins carries its extracted capacitance and a leg from
# its nearest pin to the new ones.
set label "D"
set wire_lines [list]
set touched [list]
if {[info exists ::env(FORM)]} {
  set label "$::env(FORM) $::env(PLACE) $::env(OUTPUT)"
  lassign [reve_apply $::env(FORM) $::env(PLACE) $::env(OUTPUT)] cells touched cut
}
set parasitics $spef
set totals [dict create]
if {[llength $touched]} {
  set parasitics $build/estimate_[pid].spef
  set output [exec python3 $root/scripts/spef_without.py $spef $parasitics {*}[lmap net $touched {$net getName}]]
  foreach {word name total} [regexp -all -inline -line {^(total) (\S+) (\S+)$} $output] {
    dict set totals $name $total
  }
}
source $rc_script
read_spef $parasitics
if {$parasitics ne $spef} {
  file delete $parasitics
}
set file [open $spef]
while {[gets $file line] >= 0 && ![regexp {^\*C_UNIT\s+(\S+)\s+PF} $line -> scale]} {}
close $file
if {![info exists scale]} {
  give_up $check "no C_UNIT in $spef"
}
foreach net $touched {
  set name [$net getName]
  if {$net ni $cut && [dict exists $totals $name]} {
    set length [reve_leg_length $net [dict get $reve_new_pins $name]]
    set load [expr {[dict get $totals $name] + $length * $wire_capacitance_per_um * $scale}]
    lappend wire_lines [format "  %-24s %8.1f um leg, %.1f fF extracted" $name $length \
      [expr {1000 * [dict get $totals $name]}]]
  } else {
    set length [reve_tree_length $net]
    set load [expr {$length * $wire_capacitance_per_um * $scale}]
    lappend wire_lines [format "  %-24s %8.1f um" $name $length]
  }
  set_load $load [get_nets $name]
}
read_constraints $check

# ============================================================================
# Timing of eq_ready
# ============================================================================

set type [expr {$corner eq "slow" ? "max" : "min"}]
set kind [expr {$corner eq "slow" ? "setup" : "hold"}]

proc path_slack {args} {
  set paths [find_timing_paths {*}$args -to [get_ports $::reve_ready_port] -path_delay $::type]
  if {[llength $paths] == 0} {
    return "none"
  }
  return [format "%+.3f" [get_property [lindex $paths 0] slack]]
}

set lines [list]
foreach port {eq_valid eq_frame_start eq_symbol_start} {
  lappend lines [format "%-22s %-6s %-18s %7s" $label $kind "from $port" [path_slack -from [get_ports $port]]]
}
lappend lines [format "%-22s %-6s %-18s %7s" $label $kind "from registers" [path_slack -from [all_registers -clock_pins]]]
lappend lines [format "%-22s %-6s %-18s %+7.3f" $label $kind "whole design" [worst_slack -$type]]

set name [expr {[info exists ::env(FORM)] ? "$::env(FORM)_$::env(PLACE)_$::env(OUTPUT)" : "revd"}]
set file [open $build/reports/estimate_${name}_$corner.rpt w]
puts $file [join $lines \n]
if {[llength $wire_lines] && $corner eq "slow"} {
  puts $file "  nets routed again, with the spanning tree of their pins:"
  puts $file [join $wire_lines \n]
}
close $file
report_checks -to [get_ports $reve_ready_port] -path_delay $type -fields {cap slew} -digits 3 \
  > $build/reports/estimate_${name}_$corner.path.rpt
puts [join $lines \n]
