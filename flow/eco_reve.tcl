# ============================================================================
# eco_reve.tcl : revision E spare cells rewired on revision D
# ============================================================================

source [file join [file dirname [file normalize [info script]]] common.tcl]
source $flow_dir/settings_reve.tcl
source $flow_dir/reve_procs.tcl

read_kit_lefs
read_db $::env(IN_DB)
set block [ord::get_db_block]

# ============================================================================
# Change
# ============================================================================

lassign [reve_apply $reve_form $reve_place $reve_output] cells touched cut

# The used spares stay dont_touch, as every spare is in D
foreach inst $cells {
  $inst setDoNotTouch 1
}

# A touched net on Metal1 to Metal3 loses all its wire and is routed again
# whole, since pieces left in place could reach pins that left it. A net with
# wire above that only gains pins keeps its wire, and a leg from its nearest
# pin to the new pins is routed on Metal1 to Metal3 instead.
set top_level [[[ord::get_db_tech] findLayer $reve_top_layer] getRoutingLevel]
set legs [list]
set trims [list]
set file [open $report_dir/eco_layers_before.txt w]
foreach net $touched {
  set layers [reve_wire_layers $net]
  puts $file [format "%-24s %s" [$net getName] [expr {[llength $layers] ? $layers : "no wire"}]]
  set high 0
  foreach name $layers {
    set layer [[ord::get_db_tech] findLayer $name]
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
      set high 1
    }
  }
  if {!$high} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    continue
  }
  # A net that loses a pin keeps its wire above, cut back from the pins that
  # left it
  if {$net in $cut} {
    lappend trims $net
    continue
  }

  set new_pins [dict get $reve_new_pins [$net getName]]
  set anchor [reve_leg_anchor $net $new_pins]
  lappend legs [list [$net getName] [reve_pin_name $anchor] {*}[lmap iterm $new_pins {reve_pin_name $iterm}]]
}
close $file

# ============================================================================
# Database and records
# ============================================================================

write_db $::env(OUT_DB)
write_def [file rootname $::env(OUT_DB)].def

# A tie net left with its tie cell alone has no wire to route
set routed [lsearch -all -inline -not -exact [lmap net $touched {
  expr {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && $net ni $trims ? [$net getName] : ""}
}] ""]
set file [open $report_dir/eco_nets.txt w]
puts $file [join [lsort $routed] \n]
close $file

# Pin shapes of the nets to cut back, the pins that left and those kept
proc pin_lines {net kind iterms} {
  set lines [list]
  foreach iterm $iterms {
    set box [$iterm getBBox]
    set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    lappend lines [list [$net getName] $kind [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $lines
}

set file [open $report_dir/eco_trims.txt w]
foreach net $trims {
  set freed [list]
  foreach name [dict get $reve_before [$net getName]] {
    regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    if {[$iterm getNet] ne $net} {
      lappend freed $iterm
    }
  }
  foreach line [concat [pin_lines $net freed $freed] [pin_lines $net kept [$net getITerms]]] {
    puts $file [join $line " "]
  }
}
close $file

# Nets that keep their wire: net, pin the leg starts from, new pins
set file [open $report_dir/eco_legs.txt w]
foreach leg $legs {
  puts $file $leg
}
close $file

set file [open $report_dir/eco_cells.txt w]
foreach inst $cells {
  lassign [$inst getLocation] x y
  puts $file [format "%-40s %-16s %9.2f %9.2f" [$inst getName] [reve_master $inst] \
    [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]]
}
close $file

puts "form $reve_form at $reve_place, output to $reve_output: [llength $cells] spares, [llength $touched] nets touched,\
  [llength $routed] to route"
puts [exec cat $report_dir/eco_cells.txt]
puts [exec cat $report_dir/eco_nets.txt]
puts "legs from kept wires: [llength $legs], wires cut back: [llength $trims]"
foreach leg $legs {
  puts "  $leg"
}
