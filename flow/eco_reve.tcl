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

# Each touched net loses all its wire, since the router would otherwise go on
# from pieces that reach pins that left it. Every such net lies on Metal1 to
# Metal3 in D, and a net with wire above would be routed there again.
foreach net $touched {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set itr [odb::dbWireShapeItr]
  $itr begin $wire
  set shape [odb::dbShape]
  while {[$itr next $shape]} {
    if {![$shape isVia]} {
      set layer [$shape getTechLayer]
    } elseif {[$shape getTechVia] ne "NULL"} {
      set layer [[$shape getTechVia] getTopLayer]
    } else {
      set layer [[$shape getVia] getTopLayer]
    }
    if {[$layer getRoutingLevel] > [[[ord::get_db_tech] findLayer $reve_top_layer] getRoutingLevel]} {
      error "touched net [$net getName] has wire on [$layer getName], above $reve_top_layer"
    }
  }
  odb::dbWire_destroy $wire
}

# ============================================================================
# Database and records
# ============================================================================

write_db $::env(OUT_DB)
write_def [file rootname $::env(OUT_DB)].def

set file [open $report_dir/eco_nets.txt w]
puts $file [join [lsort [lmap net $touched {$net getName}]] \n]
close $file

set file [open $report_dir/eco_cells.txt w]
foreach inst $cells {
  lassign [$inst getLocation] x y
  puts $file [format "%-40s %-16s %9.2f %9.2f" [$inst getName] [reve_master $inst] \
    [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]]
}
close $file

puts "form $reve_form at $reve_place, output to $reve_output: [llength $cells] spares, [llength $touched] nets to route"
puts [exec cat $report_dir/eco_cells.txt]
puts [exec cat $report_dir/eco_nets.txt]
