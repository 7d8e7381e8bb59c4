# ============================================================================
# eco_reve_route.tcl : revision E touched nets routed, others held
# ============================================================================
# A scratch session on the edited DEF: every other signal net becomes a
# special net with its wires as special wires, so the router routes the
# touched nets alone and sees the rest as fixed metal. The scratch DEF gives
# only the touched nets' wiring.

source [file join [file dirname [file normalize [info script]]] common.tcl]
source $flow_dir/settings_reve.tcl

read_kit_lefs
read_def $::env(IN_DEF)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

set file [open $::env(NETS)]
set touched [split [string trim [read $file]] \n]
close $file

# ============================================================================
# Held nets
# ============================================================================

# Wire shapes and vias of a net, copied into a special wire of its own
proc hold_wire {net} {
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net "ROUTED"]
  set itr [odb::dbWireShapeItr]
  $itr begin $wire
  set shape [odb::dbShape]
  set count 0
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set origin_box [$via getBBox]
      odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$origin_box xMin]}] \
        [expr {[$shape yMin] - [$origin_box yMin]}] "NONE"
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] "NONE"
    }
    incr count
  }
  odb::dbWire_destroy $wire
  return $count
}

set held 0
set held_shapes 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getName] in $touched} {
    continue
  }
  $net setSpecial
  if {[$net getWire] ne "NULL"} {
    incr held
    incr held_shapes [hold_wire $net]
  }
}
puts "held as special wires: $held nets, $held_shapes shapes"

# ============================================================================
# Routing of the touched nets
# ============================================================================

set_routing_layers -signal $reve_bottom_layer-$reve_top_layer -clock $reve_bottom_layer-$reve_top_layer
global_route -guide_file $build/eco_route.guide -verbose
detailed_route -bottom_routing_layer $reve_bottom_layer -top_routing_layer $reve_top_layer \
  -output_drc $report_dir/eco_route.drc.rpt -or_seed $route_seed -verbose 1

foreach name $touched {
  if {[[$block findNet $name] getWire] eq "NULL"} {
    error "touched net $name has no wire after routing"
  }
}

# The held wires go before the DEF is written, since some of the router's
# patches are not legal special wires, and only the touched nets are taken
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getName] ni $touched} {
    $net destroySWires
    $net clearSpecial
  }
}
write_def $::env(OUT_DEF)
