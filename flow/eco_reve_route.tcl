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
# Legs of kept wires
# ============================================================================

# A net that keeps its wire lends the pin the leg starts from and its new
# pins to a scratch net of its own, and is held like the others. The leg then
# reaches the kept wire through that pin.
set file [open $::env(LEGS)]
set legs [split [string trim [read $file]] \n]
close $file
set leg_map [open $::env(LEG_MAP) w]
set index 0
foreach leg $legs {
  if {$leg eq ""} {
    continue
  }
  set name [lindex $leg 0]
  set leg_net [odb::dbNet_create $block reve_leg_$index]
  foreach pin [lrange $leg 1 end] {
    regexp {^(.*)/([^/]+)$} $pin -> inst_name pin_name
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    if {[[$iterm getNet] getName] ne $name} {
      error "pin $pin is not on net $name"
    }
    $iterm disconnect
    $iterm connect $leg_net
  }
  puts $leg_map "reve_leg_$index $name"
  set touched [lsearch -all -inline -not -exact $touched $name]
  lappend touched reve_leg_$index
  incr index
}
close $leg_map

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

# The router's markers may only be those of a leg against the kept wire of
# its own net, at the pin where it starts, which are one net after the splice
set legs_of [dict create]
set file [open $::env(LEG_MAP)]
foreach line [split [string trim [read $file]] \n] {
  if {[llength $line] == 2} {
    dict set legs_of [lindex $line 0] [lindex $line 1]
  }
}
close $file
set file [open $report_dir/eco_route.drc.rpt]
set markers [regexp -all -inline -line {^\s*srcs:(.*)$} [read $file]]
close $file
set unexpected 0
foreach {line sources} $markers {
  set nets [lsort -unique [lmap source [regexp -all -inline {net:\S+} $sources] {
    set name [string range $source 4 end]
    expr {[dict exists $legs_of $name] ? [dict get $legs_of $name] : $name}
  }]]
  if {[llength $nets] != 1 || [lindex $nets 0] ni [dict values $legs_of]} {
    puts "marker between other nets:$sources"
    incr unexpected
  }
}
if {$unexpected > 0} {
  error "$unexpected router markers involve nets other than a leg and its own kept wire"
}
puts "router markers: [expr {[llength $markers] / 2}], each between a leg and its own net's kept wire"

# The held wires go before the DEF is written, since some of the router's
# patches are not legal special wires, and only the touched nets are taken
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getName] ni $touched} {
    $net destroySWires
    $net clearSpecial
  }
}
write_def $::env(OUT_DEF)
