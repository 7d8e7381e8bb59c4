# ============================================================================
# check_floorplan.tcl : layout against the floorplan and scan targets
# ============================================================================

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/settings.tcl
if {[info exists ::env(LEVEL_SETTINGS)] && $::env(LEVEL_SETTINGS) ne ""} {
  source $::env(LEVEL_SETTINGS)
}

# A database (IN_DB) or a DEF (DEF) of the layout
set build  [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/pbex"}]
set def    [expr {[info exists ::env(DEF)] ? $::env(DEF) : "$build/3_2_place.def"}]
set layout [expr {[info exists ::env(IN_DB)] ? $::env(IN_DB) : $def}]

# Stage by the layout's name unless given: cells are legal only after detailed placement
if {[info exists ::env(STAGE)]} {
  set stage $::env(STAGE)
} elseif {[string match *gpl* [file tail $layout]]} {
  set stage global
} elseif {[regexp {route|final} [file tail $layout]]} {
  set stage routed
} else {
  set stage placed
}

set failures 0

proc result {ok name figure} {
  puts [format "%-4s %-28s %s" [expr {$ok ? "ok" : "FAIL"}] $name $figure]
  if {!$ok} {
    incr ::failures
  }
}

proc near {value target tolerance} {
  return [expr {abs($value - $target) <= $tolerance}]
}

proc um {dbu_value} {
  return [expr {$dbu_value / double($::dbu)}]
}

# ============================================================================
# Targets
# ============================================================================

set target_aspect        1.6
set aspect_tolerance     0.02
set target_utilization   53.0
set placed_window        {-6.0 1.0}
set routed_window        {-1.5 1.5}
set target_west_strip    120.0
set target_column_gap    40.0
set target_channel_a     150.0
set target_channel_b     150.0
set target_back_to_back  20.0
set target_south_margin  10.0
set grid_tolerance       4.0

# Prefix, edge, and the part of the edge as fractions of its length
set pin_targets {
  eq_*     left    channels
  map_*    right   {0.50 1.00}
  llr_*    right   {0.33 0.67}
  s_axi_*  top     {0.00 0.50}
  clk      top     {0.40 0.60}
  rst_n    top     {0.40 0.60}
  scan_*   top     {0.40 0.60}
}

# Revisions D to F: the chip's slot, its utilization fixed from D's first routed
# database, a narrower west strip that widens the vertical channel, channels
# of their own heights, and the map bytes beside the sequencer and parser
# fence in the north band
set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "pbex"}]
if {$level in {pbex_revd pbex_reve pbex_revf}} {
  set target_utilization   62.0
  set target_west_strip    80.0
  set target_column_gap    80.0
  set target_channel_a     160.0
  set target_channel_b     135.0
  set index [expr {[lsearch -exact $pin_targets map_*] + 2}]
  set pin_targets [lreplace $pin_targets $index $index {0.75 1.00}]
}

# ============================================================================
# Layout
# ============================================================================

if {![file exists $layout]} {
  puts "check_floorplan: no layout at $layout"
  exit 2
}
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $macro_lefs {
    read_lef $lef
  }
  read_def $layout
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
puts "layout: $layout ($stage), targets of $level"

# ============================================================================
# Outline and utilization
# ============================================================================

set core_w [um [$core dx]]
set core_h [um [$core dy]]
set aspect [expr {$core_w / $core_h}]
result [near [expr {$aspect / $target_aspect}] 1.0 $aspect_tolerance] "core aspect" \
  [format "%.3f:1 (%.2f x %.2f um)" $aspect $core_w $core_h]
result [expr {[near $core_w $core_width 0.01] && [near $core_h $core_height 0.01]}] "core as in settings" \
  [format "%.2f x %.2f um" $core_width $core_height]

set cell_area 0.0
set macro_area 0.0
set cells [list]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller] && ![string match *decap* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_w * $core_h)}]
set window [expr {$stage eq "routed" ? $routed_window : $placed_window}]
lassign $window below above
result [expr {$utilization >= $target_utilization + $below && $utilization <= $target_utilization + $above}] \
  "utilization" [format "%.1f%% (target %.0f%%, %s window %+.1f to %+.1f)" \
  $utilization $target_utilization $stage $below $above]

# ============================================================================
# Macros
# ============================================================================

proc pin_edge {inst} {
  set box [[$inst findITerm A_CLK] getBBox]
  set inst_box [$inst getBBox]
  return [expr {[$box yMin] - [$inst_box yMin] < [$inst_box yMax] - [$box yMax] ? "bottom" : "top"}]
}

set columns [dict create]
set table [list]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {$name eq $column_macro && [regexp {g_column\\?\[(\d+)\\?\].*g_bank\\?\[(\d+)\\?\]} [$inst getName] -> c b]} {
    dict set columns $c,$b $inst
  } elseif {$name eq $table_macro} {
    lappend table $inst
  }
}
result [expr {[dict size $columns] == 8}] "column macros" "[dict size $columns] of 8 found by column and bank"
result [expr {[llength $table] == 1}] "burst table macro" "[llength $table] of 1"

if {[dict size $columns] == 8} {
  # Row of each bank from north: pair 0 in rows 1 and 2, pair 1 in rows 3 and 4
  set expected_pins {1 bottom 2 top 3 bottom 4 top}
  set expected_orient {1 R0 2 MX 3 R0 4 MX}
  foreach c {0 1 2 3} {
    foreach b {0 1} {
      set inst [dict get $columns $c,$b]
      set row [expr {2 * ($c / 2) + $b + 1}]
      set box [$inst getBBox]
      set x($c,$b) [um [$box xMin]]
      set y($c,$b) [um [$box yMin]]
      set top($c,$b) [um [$box yMax]]
      set right($c,$b) [um [$box xMax]]
      result [expr {[$inst getOrient] eq [dict get $expected_orient $row]}] "orientation column $c bank $b" \
        "[$inst getOrient] in row $row, pins at [pin_edge $inst]"
      result [expr {[pin_edge $inst] eq [dict get $expected_pins $row]}] "pins face channel $c/$b" \
        "[pin_edge $inst] edge"
    }
  }
  set core_x [um [$core xMin]]
  set core_y [um [$core yMin]]
  set rows_ok [expr {$y(0,0) > $y(0,1) && $y(0,1) > $y(2,0) && $y(2,0) > $y(2,1)}]
  foreach c {0 2} {
    foreach b {0 1} {
      set e [expr {$c + 1}]
      if {!([near $y($c,$b) $y($e,$b) 0.01] && $x($c,$b) < $x($e,$b))} {
        set rows_ok 0
      }
    }
  }
  result $rows_ok "rows and sides" "columns 0 and 2 west, 1 and 3 east; bank 0 above bank 1"
  result [near [expr {$x(0,0) - $core_x}] $target_west_strip $grid_tolerance] "west strip" \
    [format "%.2f um" [expr {$x(0,0) - $core_x}]]
  result [near [expr {$x(1,0) - $right(0,0)}] $target_column_gap $grid_tolerance] "column gap" \
    [format "%.2f um" [expr {$x(1,0) - $right(0,0)}]]
  result [near [expr {$y(0,0) - $top(0,1)}] $target_channel_a $grid_tolerance] "channel A" \
    [format "%.2f um" [expr {$y(0,0) - $top(0,1)}]]
  result [near [expr {$y(0,1) - $top(2,0)}] $target_back_to_back $grid_tolerance] "rows 2 and 3 gap" \
    [format "%.2f um" [expr {$y(0,1) - $top(2,0)}]]
  result [near [expr {$y(2,0) - $top(2,1)}] $target_channel_b $grid_tolerance] "channel B" \
    [format "%.2f um" [expr {$y(2,0) - $top(2,1)}]]
  result [near [expr {$y(2,1) - $core_y}] $target_south_margin $grid_tolerance] "south row margin" \
    [format "%.2f um" [expr {$y(2,1) - $core_y}]]
}

if {[llength $table] == 1} {
  set inst [lindex $table 0]
  set box [$inst getBBox]
  set corner_gap [expr {max([um [expr {[$core xMax] - [$box xMax]}]], [um [expr {[$core yMax] - [$box yMax]}]])}]
  result [expr {[$inst getOrient] eq "R0" && [pin_edge $inst] eq "bottom"}] "burst table orientation" \
    "[$inst getOrient], pins at [pin_edge $inst]"
  result [expr {$corner_gap <= $grid_tolerance}] "burst table corner" \
    [format "%.2f um from the north-east corner" $corner_gap]
}

# ============================================================================
# Keep-outs
# ============================================================================

set macro_boxes [list]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}

# Hard keep-outs that a cell may not touch: halos, the back-to-back gap and the south strip
set keepouts [list]
foreach box $macro_boxes {
  lassign $box x0 y0 x1 y1
  lappend keepouts [list [expr {$x0 - $macro_halo}] [expr {$y0 - $macro_halo}] \
    [expr {$x1 + $macro_halo}] [expr {$y1 + $macro_halo}] halo]
}
if {[dict size $columns] == 8} {
  lappend keepouts [list $x(0,1) $top(2,0) $right(1,1) $y(0,1) gap]
  lappend keepouts [list $x(2,1) [um [$core yMin]] $right(3,1) $y(2,1) south]
}

set hard_blockages 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    incr hard_blockages
  }
}
result [expr {$hard_blockages >= 2}] "placement blockages" "$hard_blockages hard"

set intruders [dict create halo 0 gap 0 south 0]
set example ""
foreach inst $cells {
  if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
    continue
  }
  set box [$inst getBBox]
  set cx0 [um [$box xMin]]
  set cy0 [um [$box yMin]]
  set cx1 [um [$box xMax]]
  set cy1 [um [$box yMax]]
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1 kind
    if {$cx0 < $x1 - 0.001 && $cx1 > $x0 + 0.001 && $cy0 < $y1 - 0.001 && $cy1 > $y0 + 0.001} {
      dict incr intruders $kind
      set example [$inst getName]
    }
  }
}
dict for {kind count} $intruders {
  if {$stage eq "global"} {
    puts [format "%-4s %-28s %s" skip "cells in $kind keep-out" "not legal before detailed placement"]
  } else {
    result [expr {$count == 0}] "cells in $kind keep-out" "$count [expr {$count ? "($example)" : ""}]"
  }
}

set unplaced 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    incr unplaced
  }
}
result [expr {$unplaced == 0}] "all instances placed" "$unplaced unplaced"

# ============================================================================
# Pins
# ============================================================================

set die_w [um [$die dx]]
set die_h [um [$die dy]]
if {[dict size $columns] == 8} {
  set channel_a_mid [expr {($top(0,1) + $y(0,0)) / 2}]
  set channel_b_mid [expr {($top(2,1) + $y(2,0)) / 2}]
}

proc pin_place {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
        [[$box getTechLayer] getName]]
    }
  }
  return ""
}

proc edge_of {x y} {
  set tolerance [expr {2 * $::dbu}]
  if {$x <= [$::die xMin] + $tolerance} { return left }
  if {$x >= [$::die xMax] - $tolerance} { return right }
  if {$y <= [$::die yMin] + $tolerance} { return bottom }
  if {$y >= [$::die yMax] - $tolerance} { return top }
  return inside
}

# Track coordinates of the pin layers
foreach layer [list $pin_layer_ns $pin_layer_ew] {
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set on_track($layer) [dict create]
  foreach coordinate [concat [$grid getGridX] [$grid getGridY]] {
    dict set on_track($layer) $coordinate 1
  }
}

foreach {pattern edge span} $pin_targets {
  set count 0
  set wrong [list]
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]] || [$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr count
    set place [pin_place $bterm]
    if {$place eq ""} {
      lappend wrong "[$bterm getName] unplaced"
      continue
    }
    lassign $place px py layer
    set side [edge_of $px $py]
    set along [expr {$side in {left right} ? [um $py] / $die_h : [um $px] / $die_w}]
    set expected_layer [expr {$edge in {left right} ? $pin_layer_ew : $pin_layer_ns}]
    set track [expr {$edge in {left right} ? $py : $px}]
    if {$span eq "channels"} {
      set inside [expr {[info exists channel_a_mid] && [um $py] > $channel_b_mid && [um $py] < $channel_a_mid}]
    } else {
      set inside [expr {$along >= [lindex $span 0] && $along <= [lindex $span 1]}]
    }
    if {$side ne $edge || !$inside} {
      lappend wrong "[$bterm getName] on $side at [format %.2f $along]"
    } elseif {$layer ne $expected_layer} {
      lappend wrong "[$bterm getName] on $layer"
    } elseif {![dict exists $on_track($layer) $track]} {
      lappend wrong "[$bterm getName] off the track grid"
    }
  }
  result [expr {$count > 0 && [llength $wrong] == 0}] "pins $pattern" \
    "$count on $edge[expr {[llength $wrong] ? ", wrong: [lrange $wrong 0 2]" : ""}]"
}

# ============================================================================
# Scan
# ============================================================================

set scan_masters [dict values $scan_flop_map]
if {[info exists scan_flop_qn_map]} {
  lappend scan_masters {*}[dict values $scan_flop_qn_map]
}
set scan_masters [lsort -unique $scan_masters]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Nets that a net reaches forward through buffers and inverters, each with
# its number of inversions
proc forward_tree {net} {
  set parity [dict create $net 0]
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    set net [lindex $nets $index]
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      set invert [string match sg13g2_inv_* $master]
      if {![$iterm isInputSignal] || !($invert || [string match sg13g2_buf_* $master])} {
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && ![dict exists $parity [$output getNet]]} {
          dict set parity [$output getNet] [expr {([dict get $parity $net] + $invert) % 2}]
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $parity
}

# The port behind a pin, back through buffers, clock gates and inverters
proc source_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] getName] eq $::clock_gate_cell} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set inputs [list]
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        lappend inputs $input
      }
    }
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

set enable_tree [forward_tree [[$block findBTerm $scan_enable_port] getNet]]
set plain 0
set scan_flops [list]
set bad_enable 0
set gates 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $scan_flop_map $master]} {
    incr plain
    continue
  }
  if {$master ni $scan_masters && $master ne $clock_gate_cell} {
    continue
  }
  if {$master eq $clock_gate_cell} {
    incr gates
  } else {
    lappend scan_flops $inst
  }
  set enable_net [[$inst findITerm SCE] getNet]
  if {$enable_net eq "NULL" || ![dict exists $enable_tree $enable_net] || [dict get $enable_tree $enable_net]} {
    incr bad_enable
  }
}
result [expr {$plain == 0 && [llength $scan_flops] > 0}] "scan flops" \
  "[llength $scan_flops] scan flops, $plain plain flops left"
result [expr {$bad_enable == 0}] "scan enable" \
  "$bad_enable of [llength $scan_flops] flops and $gates clock gates not on $scan_enable_port in phase"

# Buffer tree of the scan enable
set widest 0
dict for {net parity} $enable_tree {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  set widest [expr {max($widest, $loads)}]
}
result [expr {$widest <= $scan_enable_fanout}] "scan enable tree" \
  "[expr {[dict size $enable_tree] - 1}] buffers and inverters, widest net $widest loads"

# Chains from each scan input to its output
set in_chain [dict create]
set lengths [list]
set chain_faults [list]
for {set index 0} {$index < $scan_chains} {incr index} {
  set out_name "$scan_out_port\[$index\]"
  set in_bterm [$block findBTerm "$scan_in_port\[$index\]"]
  set net [expr {$in_bterm eq "NULL" ? "NULL" : [$in_bterm getNet]}]
  set chain_flops [list]
  while {$net ne "NULL"} {
    set next [list]
    set reaches_out 0
    foreach reached [dict keys [forward_tree $net]] {
      foreach iterm [$reached getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD" && [[$iterm getInst] getMaster] ne "NULL" \
            && [[[$iterm getInst] getMaster] getName] in $scan_masters} {
          lappend next [$iterm getInst]
        }
      }
      foreach bterm [$reached getBTerms] {
        if {[$bterm getName] eq $out_name} {
          set reaches_out 1
        }
      }
    }
    if {[llength $next] > 1} {
      lappend chain_faults "chain $index forks"
      break
    }
    if {[llength $next] == 0} {
      if {!$reaches_out} {
        lappend chain_faults "chain $index ends before $out_name"
      }
      break
    }
    set flop [lindex $next 0]
    if {[dict exists $in_chain $flop]} {
      lappend chain_faults "chain $index meets [$flop getName] twice"
      break
    }
    dict set in_chain $flop $index
    lappend chain_flops $flop
    set net [[$flop findITerm Q] getNet]
  }
  set chain($index) $chain_flops
  lappend lengths [llength $chain_flops]
}
result [expr {[llength $chain_faults] == 0}] "chains from in to out" \
  "$scan_chains chains[expr {[llength $chain_faults] ? ": [lrange $chain_faults 0 2]" : ""}]"
result [expr {[dict size $in_chain] == [llength $scan_flops]}] "every scan flop in a chain" \
  "[dict size $in_chain] of [llength $scan_flops]"

set core_lengths [lreplace $lengths $axi_chain $axi_chain]
set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
result [expr {$spread <= 2}] "core chains balanced" "lengths $lengths"

# Clock domain of every chain, and no chain that ends on a synchronizer's first stage
set mixed [list]
set bad_ends [list]
for {set index 0} {$index < $scan_chains} {incr index} {
  set wanted [expr {$index == $axi_chain ? $axi_clock_port : $core_clock_port}]
  foreach flop $chain($index) {
    if {[source_port [[$flop findITerm CLK] getNet]] ne $wanted} {
      lappend mixed "$index:[$flop getName]"
    }
  }
  if {[llength $chain($index)]} {
    set last [lindex $chain($index) end]
    set driver [net_driver [[$last findITerm D] getNet]]
    if {$driver ne "" && [[[$driver getInst] getMaster] getName] eq $tie_high_cell} {
      lappend bad_ends "$index:[$last getName]"
    }
  }
}
result [expr {[llength $mixed] == 0}] "chain clock domains" \
  "chain $axi_chain on $axi_clock_port, others on $core_clock_port[expr {[llength $mixed] ? ", wrong: [lrange $mixed 0 2]" : ""}]"
result [expr {[llength $bad_ends] == 0}] "chain ends" \
  "[expr {[llength $bad_ends] ? "on a first stage: $bad_ends" : "none on a synchronizer's first stage"}]"

# ============================================================================
# Layers
# ============================================================================

set layer_order {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
lassign [split $signal_layers -] low_layer high_layer
result [expr {$top_signal_layer eq "Metal5" && $high_layer eq "Metal5" \
  && [lsearch $layer_order $low_layer] >= 0 && [lsearch $layer_order $low_layer] <= 4}] \
  "signal layers in settings" "$signal_layers, clock $clock_layers"
result [expr {$supply_pin_layer eq "TopMetal1" && "TopMetal2" in $unused_layers}] "supply layers in settings" \
  "pins on $supply_pin_layer, $unused_layers unused"

# Shapes in the layout: nothing on TopMetal2, signal wires up to Metal5, supply pins on TopMetal1
set section ""
set top_metal2 0
set high_signal 0
# A database is read through a DEF copy of it
if {[file extension $layout] eq ".odb"} {
  close [file tempfile text_def .def]
  write_def $text_def
} else {
  set text_def $layout
}
set file [open $text_def]
while {[gets $file line] >= 0} {
  if {[regexp {^(TRACKS|VIAS|COMPONENTS|PINS|SPECIALNETS|NETS|BLOCKAGES)\M} $line -> word]} {
    set section $word
  } elseif {[regexp {^END (\w+)} $line]} {
    set section ""
  }
  if {$section eq "TRACKS"} {
    continue
  }
  if {[string match *TopMetal2* $line]} {
    incr top_metal2
  }
  if {$section eq "NETS" && [regexp {TopMetal|TopVia} $line]} {
    incr high_signal
  }
}
close $file
if {$text_def ne $layout} {
  file delete $text_def
}
result [expr {$top_metal2 == 0}] "TopMetal2 unused" "$top_metal2 lines name it"
result [expr {$high_signal == 0}] "signal wires to Metal5" "$high_signal lines above Metal5"

set supply_pins [list]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend supply_pins [[$box getTechLayer] getName]
      }
    }
  }
}
set supply_layers [lsort -unique $supply_pins]
result [expr {[llength $supply_pins] > 0 && $supply_layers eq [list $supply_pin_layer]}] "supply pins" \
  "[llength $supply_pins] shapes on $supply_layers"

# ============================================================================
# Verdict
# ============================================================================

puts "check_floorplan: $failures failed"
exit [expr {$failures ? 1 : 0}]
