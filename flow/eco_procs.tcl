# ============================================================================
# eco_procs.tcl : layout state, edits and routing of an ECO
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
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isFiller]} {
      dict set cells [$inst getName] [cell_place $inst]
    }
  }
  set nets [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[signal_net $net]} {
      dict set nets [$net getName] [net_pins $net]
    }
  }
  return [list $cells $nets]
}

# Cells added, resized, moved and removed since a state, and the nets to
# route again: new nets, nets whose pins changed, and those of changed cells
proc edits {state} {
  lassign $state cells nets
  set counts [dict create added 0 resized 0 moved 0 removed 0]
  set changed [list]
  set present 0
  set placed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isFiller]} {
      continue
    }
    incr placed [expr {![[$inst getMaster] isBlock]}]
    set name [$inst getName]
    if {![dict exists $cells $name]} {
      dict incr counts added
      lappend changed $inst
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
  foreach net [[ord::get_db_block] getNets] {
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

# ============================================================================
# Placement and routing
# ============================================================================

# Cells that kept their master and place since a state are locked, so that
# repair and legalization move only new and resized cells
proc lock_unchanged {state} {
  set cells [lindex $state 0]
  set locked [list]
  foreach inst [[ord::get_db_block] getInsts] {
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

# The touched nets lose all their wires, because the router would otherwise
# go on from pieces that no longer reach the moved pins
proc route_edits {state} {
  global_route -end_incremental -congestion_report_file $::report_dir/eco.congestion.rpt
  set nets [dict get [edits $state] nets]
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "[llength $nets] nets routed again"
  route_details

  # Rerouted long nets can break antenna rules again
  if {[check_antennas] > 0} {
    repair_antennas $::antenna_cell -ratio_margin $::antenna_margin
    legalize $state
    route_details
  }
  return [llength $nets]
}

# ============================================================================
# Timing
# ============================================================================

proc worst_slack {delay corner} {
  set paths [find_timing_paths -path_delay $delay -corner $corner]
  return [tcl::mathfunc::min {*}[lmap path $paths {sta::time_sta_ui [$path slack]}]]
}

proc timing_line {stage} {
  set line [format "%-10s" $stage]
  foreach corner {slow fast} {
    append line [format "  %s setup %+.3f hold %+.3f" $corner [worst_slack max $corner] [worst_slack min $corner]]
  }
  append line [format "  slew over %.2f ns: %d" $::MAX_TRANSITION [sta::max_slew_violation_count]]
  return $line
}
