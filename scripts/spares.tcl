# ============================================================================
# spares.tcl : spare cells of a layout and their sites
# ============================================================================

source [file join [file dirname [file normalize [info script]]] layout_session.tcl]

set check "spares"

# Targets of the level's sign-off configuration. Every place also needs a
# scan flop.
set level [env_or LEVEL pbex_revd]
set share_target  [level_target $check $level spare_cells_min_pct]
set places_target [level_target $check $level spare_places_min]

# Spares that a metal-only ECO has taken, from the level's configuration or
# SPARES_USED
set used_list [list]
set config $root/signoff/$level.toml
if {[info exists ::env(SPARES_USED)]} {
  set used_list $::env(SPARES_USED)
} elseif {[file exists $config] && [regexp -line {^spares_used\s*=} [exec cat $config]]} {
  set used_list [level_target $check $level spares_used]
}

set layout [read_layout $check $build/final/pbex.def]
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set listing [env_or SPARE_LIST $build/reports/spares.txt]

proc driver_master {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[[$iterm getInst] getMaster] getName]
    }
  }
  return ""
}

# ============================================================================
# Spares and their connections
# ============================================================================

# The tie cells of the spares' inputs are listed apart
set placed 0
set spare_ties 0
set spares [list]
foreach inst [$block getInsts] {
  if {[physical_only [$inst getMaster]] || [[$inst getMaster] isBlock]} {
    continue
  }
  incr placed
  if {[string match spare_* [$inst getName]]} {
    if {[[$inst getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}} {
      incr spare_ties
    } else {
      lappend spares $inst
    }
  }
}
if {$placed == 0} {
  give_up $check "the layout has no standard cells"
}

set faults [list]
foreach name $used_list {
  if {[$block findInst $name] eq "NULL" || $name ni [lmap inst $spares {$inst getName}]} {
    lappend faults "$name is listed as used but is no spare of the layout"
  }
}

# A used spare is reported and left out of the targets, and must have left
# its tie on at least one input
set flops 0
set used 0
set places [dict create]
set file [open $listing w]
puts $file [format "%-44s %-18s %10s %10s  %s" instance cell x_um y_um state]
foreach inst $spares {
  set master [[$inst getMaster] getName]
  regexp {^spare_(.+_\d+)_sg13g2} [$inst getName] -> place
  lassign [$inst getLocation] x y
  set state [expr {[$inst getName] in $used_list ? "used" : "free"}]
  puts $file [format "%-44s %-18s %10.2f %10.2f  %s" [$inst getName] $master \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $state]
  if {$state eq "used"} {
    incr used
    set tied_inputs 0
    set inputs 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        incr inputs
        set net [$iterm getNet]
        if {$net ne "NULL" && [driver_master $net] in {sg13g2_tielo sg13g2_tiehi}} {
          incr tied_inputs
        }
      }
    }
    if {$tied_inputs == $inputs} {
      lappend faults "[$inst getName] is listed as used but all its inputs are tied"
    }
    continue
  }
  dict incr places $place
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    set driver [expr {$net eq "NULL" ? "" : [driver_master $net]}]
    switch -- $pin {
      CLK {
        if {![string match sg13g2_buf_* $driver]} {
          lappend faults "[$inst getName]/CLK is driven by '$driver', not a clock tree leaf"
        }
      }
      SCD {
        if {$driver eq "" && [llength [$net getBTerms]] == 0} {
          lappend faults "[$inst getName] is in no scan chain"
        }
      }
      RESET_B - SCE {
        if {$driver eq ""} {
          lappend faults "[$inst getName]/$pin is undriven"
        }
      }
      default {
        if {$driver ni {sg13g2_tielo sg13g2_tiehi}} {
          lappend faults "[$inst getName]/$pin is not tied"
        }
      }
    }
  }
  if {[[$inst getMaster] findMTerm CLK] ne "NULL"} {
    incr flops
  }
}
close $file

# ============================================================================
# Verdict
# ============================================================================

set free [expr {[llength $spares] - $used}]
set share [expr {100.0 * $free / $placed}]
foreach fault [lrange $faults 0 9] {
  puts "spares: $fault"
}
set passed [expr {$share >= $share_target && [dict size $places] >= $places_target
                  && $flops >= [dict size $places] && [llength $faults] == 0}]
puts [format "%s: %s, %d spare cells, %d used and %d free (%.2f%% of %d placed, target %.1f%%) in %d places, %d scan flops, %d tie cells, %d faults; sites in %s" \
  $check [expr {$passed ? "PASS" : "FAIL"}] [llength $spares] $used $free $share $placed $share_target \
  [dict size $places] $flops $spare_ties [llength $faults] $listing]
exit [expr {$passed ? 0 : 1}]
