# ============================================================================
# clock_tree.tcl : insertion delay and skew of the clock trees
# ============================================================================

source [file join [file dirname [file normalize [info script]]] layout_session.tcl]

set check "clock_tree"
if {![info exists ::env(CORNER)]} {
  give_up $check "CORNER is not set (slow or fast)"
}
set corner $::env(CORNER)

set insertion_limit  2.7
set skew_limit       0.6

# ============================================================================
# Timing at one corner
# ============================================================================

read_corners $check $corner
read_layout $check $build/final/pbex.def
set ::clock_tree_built 1
read_constraints $check
set parasitics [read_parasitics $check]
puts "corner: $corner, parasitics $parasitics"

# Arrivals are taken at nominal delay, without the constraints' OCV derate,
# because the limits bound the tree itself.
set_propagated_clock [all_clocks]
unset_timing_derate

# ============================================================================
# Sinks
# ============================================================================

set macro_names [list]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_names [$inst getName]
  }
}

proc clock_names {pin} {
  return [lsort [lmap clock [get_property $pin clocks] {get_name $clock}]]
}

# Every macro pin that the clock reaches
proc macro_sinks {clock} {
  set sinks [list]
  foreach name $::macro_names {
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
      if {[clock_names $pin] eq $clock} {
        lappend sinks $pin
      }
    }
  }
  return $sinks
}

# Register clock pins, which hold the macros that have flop models, and the
# other macro clock pins, each once
proc clock_sinks {clock} {
  set sinks [dict create]
  foreach pin [concat [all_registers -rise_clock $clock -edge_triggered -clock_pins] [macro_sinks $clock]] {
    dict set sinks [get_full_name $pin] $pin
  }
  return [dict values $sinks]
}

# Rising-edge arrival after the clock's own edge, in ns
proc sink_arrivals {clock sinks} {
  set edge [lindex [[get_clocks $clock] waveform] 0]
  set arrivals [list]
  foreach pin $sinks {
    set clocks [clock_names $pin]
    if {$clocks ne $clock} {
      give_up $::check "[get_full_name $pin] is reached by '$clocks', not by $clock alone"
    }
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} {
      give_up $::check "no arrival of $clock at [get_full_name $pin]"
    }
    lappend arrivals [list [expr {[sta::time_sta_ui [$path arrival]] - $edge}] [get_full_name $pin]]
  }
  return [lsort -real -index 0 $arrivals]
}

# ============================================================================
# Trees
# ============================================================================

foreach clock {core_clk axi_clk} {
  set sinks [clock_sinks $clock]
  if {[llength $sinks] == 0} {
    give_up $check "$clock reaches no sink"
  }
  set arrivals [sink_arrivals $clock $sinks]
  set first [lindex $arrivals 0]
  set last  [lindex $arrivals end]
  set total 0.0
  foreach arrival $arrivals {
    set total [expr {$total + [lindex $arrival 0]}]
  }
  set insertion($clock) [lindex $last 0]
  set skew($clock)      [expr {[lindex $last 0] - [lindex $first 0]}]
  set mean($clock)      [expr {$total / [llength $arrivals]}]
  set count($clock)     [llength $arrivals]
  puts [format "%-9s %6d sinks  insertion %6.3f ns  skew %6.3f ns  mean %6.3f ns" \
    $clock $count($clock) $insertion($clock) $skew($clock) $mean($clock)]
  puts [format "%-9s earliest %6.3f ns at %s" "" {*}$first]
  puts [format "%-9s latest   %6.3f ns at %s" "" {*}$last]
}

# The registers alone, without the macros' clock pins, for the tree's own
# balance; the limit holds over all sinks
set macro_masters [lsort -unique [lmap name $macro_names {[[[ord::get_db_block] findInst $name] getMaster] getName}]]
set register_pins [list]
foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] ni $macro_masters} {
    lappend register_pins $pin
  }
}
set register_arrivals [sink_arrivals core_clk $register_pins]
set register_skew [expr {[lindex $register_arrivals end 0] - [lindex $register_arrivals 0 0]}]
puts [format "core_clk registers alone: %d sinks  skew %6.3f ns, earliest %6.3f ns, latest %6.3f ns" \
  [llength $register_arrivals] $register_skew [lindex $register_arrivals 0 0] [lindex $register_arrivals end 0]]

set macro_pins [llength [macro_sinks core_clk]]
puts "core_clk macro clock pins: $macro_pins of [llength $macro_names] macros"
puts [format "tree latency gap (core_clk mean less axi_clk mean): %+.3f ns" [expr {$mean(core_clk) - $mean(axi_clk)}]]

# ============================================================================
# Verdict
# ============================================================================

set passed [expr {$insertion(core_clk) <= $insertion_limit && $skew(core_clk) <= $skew_limit
                  && $macro_pins == [llength $macro_names]}]
puts [format "%s %s: %s, core_clk insertion %.3f ns (limit %.1f), skew %.3f ns (limit %.1f), %d sinks with %d of %d macros" \
  $check $corner [expr {$passed ? "PASS" : "FAIL"}] $insertion(core_clk) $insertion_limit \
  $skew(core_clk) $skew_limit $count(core_clk) $macro_pins [llength $macro_names]]
exit [expr {$passed ? 0 : 1}]
