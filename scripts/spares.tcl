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
set flops 0
set places [dict create]
set file [open $listing w]
puts $file [format "%-44s %-18s %10s %10s" instance cell x_um y_um]
foreach inst $spares {
  set master [[$inst getMaster] getName]
  regexp {^spare_(.+_\d+)_sg13g2} [$inst getName] -> place
  dict incr places $place
  lassign [$inst getLocation] x y
  puts $file [format "%-44s %-18s %10.2f %10.2f" [$inst getName] $master \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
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

set share [expr {100.0 * [llength $spares] / $placed}]
foreach fault [lrange $faults 0 9] {
  puts "spares: $fault"
}
set passed [expr {$share >= $share_target && [dict size $places] >= $places_target
                  && $flops >= [dict size $places] && [llength $faults] == 0}]
puts [format "%s: %s, %d spare cells (%.2f%% of %d placed, target %.1f%%) in %d places, %d scan flops, %d tie cells, %d faults; sites in %s" \
  $check [expr {$passed ? "PASS" : "FAIL"}] [llength $spares] $share $placed $share_target [dict size $places] \
  $flops $spare_ties [llength $faults] $listing]
exit [expr {$passed ? 0 : 1}]
