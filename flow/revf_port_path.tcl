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
    if {[$inst findITerm CLK] ne "NULL" || [input_buffer $inst]} {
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
