# ============================================================================
# eco_revb.tcl : revision B, slew and hold repair on revision A
# ============================================================================

source [file join [file dirname [file normalize [info script]]] common.tcl]

set ::HOLD_UNCERTAINTY $revb_hold_uncertainty
set ::MAX_TRANSITION   $revb_max_transition
set ::clock_tree_built 1
load_checkpoint
set_kit_via_resistance
router_hook parasitics

set block     [ord::get_db_block]
set final_dir [file dirname $::env(OUT_DB)]
file mkdir $final_dir

# ============================================================================
# Layout state
# ============================================================================

proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
  lappend pins {*}[lmap bterm [$net getBTerms] {$bterm getName}]
  return [lsort $pins]
}

proc signal_net {net} {
  return [expr {[$net getSigType] ni {POWER GROUND}}]
}

proc cell_place {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Master and place of every cell but fill, and the pins of every net
proc layout_state {} {
  set cells [dict create]
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isFiller]} {
      dict set cells [$inst getName] [cell_place $inst]
    }
  }
  set nets [dict create]
  foreach net [$::block getNets] {
    if {[signal_net $net]} {
      dict set nets [$net getName] [net_pins $net]
    }
  }
  return [list $cells $nets]
}

# Cells added, resized, moved and removed since a state, and the nets to
# route again: new nets, nets whose pins changed, and those of changed cells.
# A resized cell that legalization shifted counts as moved too, as sign-off
# counts it.
proc edits {state} {
  lassign $state cells nets
  set counts [dict create added 0 resized 0 moved 0 removed 0]
  set changed [list]
  set present 0
  set placed 0
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isFiller]} {
      continue
    }
    incr placed [expr {![[$inst getMaster] isBlock]}]
    set name [$inst getName]
    if {![dict exists $cells $name]} {
      dict incr counts added
      continue
    }
    incr present
    set was [dict get $cells $name]
    set now [cell_place $inst]
    if {[lindex $now 0] ne [lindex $was 0]} {
      dict incr counts resized
    }
    if {[lrange $now 1 end] ne [lrange $was 1 end]} {
      dict incr counts moved
    }
    if {$now ne $was} {
      lappend changed $inst
    }
  }
  dict set counts removed [expr {[dict size $cells] - $present}]

  set touched [dict create]
  foreach net [$::block getNets] {
    set name [$net getName]
    if {[signal_net $net] && (![dict exists $nets $name] || [dict get $nets $name] ne [net_pins $net])} {
      dict set touched $name $net
    }
  }
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [signal_net $net]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict set counts nets [dict values $touched]
  dict set counts placed $placed
  dict set counts share [expr {100.0 * ([dict get $counts added] + [dict get $counts resized]
                                        + [dict get $counts moved]) / $placed}]
  return $counts
}

set start [layout_state]

# ============================================================================
# Timing
# ============================================================================

proc worst_slack {delay corner} {
  set paths [find_timing_paths -path_delay $delay -corner $corner]
  return [tcl::mathfunc::min {*}[lmap path $paths {sta::time_sta_ui [$path slack]}]]
}

proc slew_target {} {
  return [expr {$::revb_max_transition * (1 - $::routed_slew_margin / 100.0)}]
}

# Pins over the slew limit less the repair margin, with the limit that holds
# at each, since the Liberty limits of macro pins are tighter
proc slew_violators {} {
  set_max_transition [slew_target] [current_design]
  with_output_to_variable text {report_check_types -max_slew -violators}
  set_max_transition $::revb_max_transition [current_design]
  set pins [dict create]
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s+([0-9.]+)\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin limit]} {
      dict set pins $pin $limit
    }
  }
  return $pins
}

# Drivers of those pins are sized up in steps on the extracted wires first.
# Repair by estimate buffers a long detoured net instead, and can place the
# buffer where the routed wire detours further.
proc size_up_drivers {} {
  set resized 0
  dict for {name limit} [slew_violators] {
    set pin [get_pins $name]
    if {[get_property $pin slew_max] <= $limit} {
      continue
    }
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
      continue
    }
    set inst [get_cells -of_objects $driver]
    if {![regexp {^(.+_)(\d+)$} [get_property $inst ref_name] -> base size]} {
      continue
    }
    set sizes [list]
    foreach cell [get_lib_cells */${base}*] {
      set cell_name [get_name $cell]
      if {[regexp "^${base}(\\d+)\$" $cell_name -> larger] && $larger > $size && $cell_name ni $::dont_use_cells} {
        lappend sizes $larger
      }
    }
    foreach larger [lsort -integer -unique $sizes] {
      replace_cell $inst $base$larger
      if {[get_property $pin slew_max] <= $limit} {
        break
      }
    }
    incr resized [expr {[llength $sizes] > 0}]
  }
  puts "drivers sized up: $resized"
}

proc slew_misses {} {
  return [dict size [slew_violators]]
}

proc repair_needed {} {
  return [expr {[slew_misses] > 0 || min([worst_slack min slow], [worst_slack min fast]) < $::revb_hold_margin}]
}

proc timing_line {stage} {
  set line [format "%-8s" $stage]
  foreach corner {slow fast} {
    append line [format "  %s setup %+.3f hold %+.3f" $corner [worst_slack max $corner] [worst_slack min $corner]]
  }
  append line [format "  slew over %.2f ns: %d, over %.2f ns: %d" \
    [slew_target] [slew_misses] $::revb_max_transition [sta::max_slew_violation_count]]
  return $line
}

annotate_extracted revb_start
set timing_lines [list [timing_line start]]
puts [lindex $timing_lines end]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/eco_start.limits.rpt

# ============================================================================
# Legal placement
# ============================================================================

# Cells that kept their master and place since a state are locked, so that
# repair and legalization move only new and resized cells
proc lock_unchanged {state} {
  set cells [lindex $state 0]
  set locked [list]
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells $name]
        && [dict get $cells $name] eq [cell_place $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

proc unlock {locked} {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

proc legalize {state} {
  set locked [lock_unchanged $state]
  detailed_placement
  unlock $locked
  check_placement -verbose
}

proc route_details {} {
  detailed_route -bottom_routing_layer $::bottom_route_layer -top_routing_layer $::top_signal_layer \
    -output_drc $::report_dir/eco.drc.rpt -or_seed $::route_seed -verbose 1
}

# ============================================================================
# Rounds of repair and routing
# ============================================================================

# Unchanged cells stay locked through the repair too, since repair shifts
# neighbours to make room for its buffers, the clock tree's among them. As on
# revision A, the mode ports lose their case for slew repair, because repair
# leaves a net that is held constant as it is. The touched nets lose all
# their wires, because the router would otherwise go on from pieces that no
# longer reach the moved pins.
set rerouted [dict create]
for {set round 1} {$round <= $revb_repair_rounds && [repair_needed]} {incr round} {
  set before [layout_state]
  remove_fillers
  global_route -start_incremental
  set locked [lock_unchanged $before]
  size_up_drivers
  unset_case_analysis [get_ports $mode_ports]
  repair_design -slew_margin $routed_slew_margin -cap_margin $repair_cap_margin
  set_case_analysis 0 [get_ports $mode_ports]
  repair_timing -hold -hold_margin $revb_hold_margin -max_buffer_percent $hold_buffer_percent \
    {*}[router_options routed_hold_repair]
  unlock $locked
  legalize $before

  # Stops ahead of routing when the repair alone is over budget
  set share [dict get [edits $start] share]
  if {$share > $revb_edit_budget} {
    error [format "revision B edits %.2f%% of the cells in round %d, budget %.1f%%" $share $round $revb_edit_budget]
  }

  global_route -end_incremental -congestion_report_file $report_dir/eco.congestion.rpt
  set nets [dict get [edits $before] nets]
  foreach net $nets {
    dict set rerouted [$net getName] 1
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "round $round: [llength $nets] nets routed again"
  route_details

  # Rerouted long nets can break antenna rules again
  if {[check_antennas] > 0} {
    repair_antennas $antenna_cell -ratio_margin $antenna_margin
    legalize $before
    route_details
  }

  annotate_extracted revb_round
  lappend timing_lines [timing_line "round $round"]
  puts [lindex $timing_lines end]
}
check_antennas -report_file $report_dir/eco.antenna.rpt

filler_placement $fill_cells
global_connect
check_placement -verbose

# ============================================================================
# Budgets
# ============================================================================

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
puts $file [format "nets routed again           %8d" [dict size $rerouted]]
puts $file [format "edited share                %8.2f %%  (budget %.1f %%)" [dict get $counts share] $revb_edit_budget]
puts $file [format "hold cell area              %8.0f um2 of %.0f um2, %.2f %%  (limit %.1f %%)" \
  $hold_area $cell_area $hold_share $revb_hold_area_limit]
close $file
puts [exec cat $report_dir/eco.edits.rpt]

if {[dict get $counts share] > $revb_edit_budget || $hold_share > $revb_hold_area_limit} {
  error "revision B is over its edit or hold area budget"
}

# ============================================================================
# Database, DEF, netlist and constraints
# ============================================================================

# Written ahead of extraction, which drops the router's patches
save_checkpoint
write_def $final_dir/pbex.def
write_verilog -remove_cells $fill_cells $final_dir/pbex.v

# The views read the mode constraints through these, with revision B's limits
foreach {mode sdc} [list func $sdc_func shift $::env(SDC_SHIFT)] {
  set file [open $final_dir/pbex_$mode.sdc w]
  puts $file "set ::HOLD_UNCERTAINTY $revb_hold_uncertainty"
  puts $file "set ::MAX_TRANSITION $revb_max_transition"
  puts $file "source $sdc"
  close $file
}

# ============================================================================
# Timing on extracted wires
# ============================================================================

annotate_extracted revb_final
read_sdc $sdc_func
lappend timing_lines [timing_line final]

set file [open $report_dir/eco.timing.rpt w]
puts $file [join $timing_lines \n]
close $file
puts [join $timing_lines \n]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/eco_final.limits.rpt
report_stage_timing eco_final

foreach corner {slow fast} {
  if {[worst_slack max $corner] < 0} {
    error "revision B misses setup at the $corner corner"
  }
}
