# ============================================================================
# revf_port_path.tcl : gates of port-to-port paths held
# ============================================================================
# Sourced by cts.tcl between setup and hold repair

# Each listed output is held with the gates between it and the input buffers
# and registers that feed it, and the nets between them. Hold repair then
# cannot put a delay cell on the path that all of its inputs share.

set port_block [ord::get_db_block]

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# A cell whose inputs come from ports alone is an input buffer
proc input_buffer {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getBTerms]] == 0} {
      return 0
    }
  }
  return 1
}

set held_inputs [list]

foreach port_name $held_port_outputs {
  set port_net [[$port_block findBTerm $port_name] getNet]
  $port_net setDoNotTouch 1
  set held [list]
  set queue [list [driver_inst $port_net]]
  while {[llength $queue]} {
    set inst [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$inst eq "" || $inst in $held} {
      continue
    }
    if {[$inst findITerm CLK] ne "NULL"} {
      continue
    }
    if {[input_buffer $inst]} {
      if {$inst ni $held_inputs} {
        lappend held_inputs $inst
      }
      continue
    }
    if {[llength $held] >= $held_port_cells} {
      error "$port_name reaches more than $held_port_cells gates before its registers and input buffers:\
        [join [lmap inst $held {format "%s (%s)" [$inst getName] [[$inst getMaster] getName]}] {, }]"
    }
    $inst setDoNotTouch 1
    lappend held $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        set driver [driver_inst $net]
        if {$driver ne "" && [$driver findITerm CLK] eq "NULL" && ![input_buffer $driver]} {
          $net setDoNotTouch 1
        }
        lappend queue $driver
      }
    }
  }
  puts "held: $port_name through [join [lmap inst $held {format "%s (%s)" [$inst getName] [[$inst getMaster] getName]}] {, }]"
}

# Input buffers of the held paths. Loads other than held gates move to a
# branch buffer beside the input buffer, where hold repair may add delay.
set dbu [$port_block getDefUnits]

foreach inst $held_inputs {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }

  set branch_names [list]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![[$iterm getInst] isDoNotTouch]} {
      lappend branch_names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  set branch_pins [list]
  foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
    if {[get_full_name $pin] in $branch_names} {
      lappend branch_pins $pin
    }
  }

  if {[llength $branch_pins]} {
    set location [lmap value [$inst getLocation] {expr {$value / double($dbu)}}]
    insert_buffer -buffer_cell $held_branch_cell -net [$net getName] -load_pins $branch_pins \
      -location $location -buffer_name [$inst getName]_branch -net_name [$inst getName]_branch
  }
  $inst setDoNotTouch 1
  $net setDoNotTouch 1
  puts "held: input buffer [$inst getName] ([[$inst getMaster] getName]), [llength $branch_pins] of its loads on a branch"
}
