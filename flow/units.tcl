# ============================================================================
# units.tcl : unit of each cell after flat synthesis
# ============================================================================

proc cell_units {block} {
  global units unit_net_limit unit_skipped_pins

  # Units of the named registers and macros
  set unit_of [dict create]
  set registers {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    foreach {unit pattern} $units {
      if {[string match $pattern $name]} {
        dict set unit_of $name $unit
        break
      }
    }
    set clocked [expr {[$master isBlock] || [$master findMTerm CLK] ne "NULL"}]
    set is_register($name) $clocked
    if {$clocked && [dict exists $unit_of $name]} {
      lappend registers $inst
    }
  }

  # Logic joins the unit whose registers it feeds most, found by walking each
  # register's data inputs back to the registers before them
  array set reached {}
  foreach register $registers {
    set unit [dict get $unit_of [$register getName]]
    set queue [list $register]
    array unset seen
    while {[llength $queue]} {
      set inst [lindex $queue end]
      set queue [lrange $queue 0 end-1]
      foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] ne "INPUT" || [[$iterm getMTerm] getName] in $unit_skipped_pins} {
          continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        foreach driver [$net getITerms] {
          if {[$driver getIoType] ne "OUTPUT"} {
            continue
          }
          set source [$driver getInst]
          set name [$source getName]
          if {$is_register($name) || [info exists seen($name)]} {
            continue
          }
          set seen($name) 1
          lappend reached($name) $unit
          lappend queue $source
        }
      }
    }
  }
  foreach name [array names reached] {
    set votes [dict create]
    foreach unit $reached($name) {
      dict incr votes $unit
    }
    set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    if {![dict exists $unit_of $name]} {
      dict set unit_of $name $best
    }
  }

  # Logic that feeds no register joins the unit of most of its neighbours
  set neighbours [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set members {}
    foreach iterm [$net getITerms] {
      set name [[$iterm getInst] getName]
      if {[[$iterm getMTerm] getName] ni $unit_skipped_pins} {
        lappend members $name
      }
    }
    if {[llength $members] > $unit_net_limit} {
      continue
    }
    foreach name $members {
      dict lappend neighbours $name {*}[lsearch -all -inline -exact -not $members $name]
    }
  }
  for {set round 0} {$round < 30} {incr round} {
    set changes [dict create]
    dict for {name others} $neighbours {
      if {[dict exists $unit_of $name]} {
        continue
      }
      set votes [dict create]
      foreach other $others {
        if {[dict exists $unit_of $other]} {
          dict incr votes [dict get $unit_of $other]
        }
      }
      if {[dict size $votes]} {
        dict set changes $name [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
      }
    }
    if {[dict size $changes] == 0} {
      break
    }
    set unit_of [dict merge $unit_of $changes]
  }

  return $unit_of
}
