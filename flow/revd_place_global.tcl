# ============================================================================
# revd_place_global.tcl : spares, shared ties and the core reset tree
# ============================================================================
# Sourced by place_global.tcl after global placement, with its region boxes
# and macro edges at hand

proc um_of {value} {
  return [expr {$value / double($::dbu)}]
}

proc master_of {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no cell $name in the kit"
  }
  return $master
}

proc new_inst {master_name name x y} {
  set inst [odb::dbInst_create $::block [master_of $master_name] $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# Groups of at most `fanout` items, each within `reach` dbu of half-perimeter,
# split in halves across the longer side. An item is {object x y}.
proc split_groups {items fanout reach} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $items] <= $fanout && $dx + $dy <= $reach} {
    return [list $items]
  }
  set sorted [lsort -integer -index [expr {$dx >= $dy ? 1 : 2}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $fanout $reach] \
                 [split_groups [lrange $sorted $half end] $fanout $reach]]
}

proc group_centre {group} {
  set sum_x 0
  set sum_y 0
  foreach item $group {
    incr sum_x [lindex $item 1]
    incr sum_y [lindex $item 2]
  }
  set count [llength $group]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Region of a point, where one of the fences holds it
proc fence_of {x y} {
  dict for {name boxes} $::region_boxes {
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        return $name
      }
    }
  }
  return ""
}

proc join_fence {inst} {
  lassign [$inst getLocation] x y
  set name [fence_of $x $y]
  if {$name ne ""} {
    [$::block findGroup $name] addInst $inst
  }
}

# A new cell at (x, y) whose output pin drives the items' pins on a new net
proc drive_items {cell name pin items x y} {
  set inst [new_inst $cell $name $x $y]
  set net [odb::dbNet_create $::block ${name}_net]
  [$inst findITerm $pin] connect $net
  foreach item $items {
    [lindex $item 0] connect $net
  }
  join_fence $inst
  return [list $inst $net]
}

# ============================================================================
# Nets of the spares
# ============================================================================

set clock_net [[$block findBTerm $core_clock_port] getNet]
set scan_enable_net [[$block findBTerm $scan_enable_port] getNet]

# The control reset is the net, driven by no buffer or tie, that reaches the
# most reset pins through buffers. Timing-driven placement may have buffered it.
proc is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc reset_pin_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      set next [[$inst findITerm X] getNet]
      if {$next ne "NULL"} {
        incr count [reset_pin_count $next]
      }
    } elseif {[[$iterm getMTerm] getName] eq "RESET_B"} {
      incr count
    }
  }
  return $count
}

set reset_root ""
set reset_pins 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driven 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set master [[$iterm getInst] getMaster]
      if {[is_buffer [$iterm getInst]] || [$master getName] in [list $tie_high_cell $tie_low_cell]} {
        set driven 1
      }
    }
  }
  if {$driven} {
    continue
  }
  set count [reset_pin_count $net]
  if {$count > $reset_pins} {
    set reset_root $net
    set reset_pins $count
  }
}
if {$reset_root eq ""} {
  error "no net drives reset pins"
}
puts "control reset: [$reset_root getName], $reset_pins reset pins"

# ============================================================================
# Spare cells
# ============================================================================

# West column, channels and array edges from the placed macros
set west_column [$core xMax]
set column_rows [list]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] getName] eq $column_macro} {
    set west_column [expr {min($west_column, [$box xMin])}]
  }
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] getName] eq $column_macro && [$box xMin] == $west_column} {
    lappend column_rows [list [$box yMin] [$box yMax]]
  }
}
set column_rows [lsort -integer -index 0 -decreasing $column_rows]
set channels [list]
for {set row 1} {$row < [llength $column_rows]} {incr row} {
  set upper_bottom [lindex $column_rows [expr {$row - 1}] 0]
  set lower_top    [lindex $column_rows $row 1]
  if {$upper_bottom - $lower_top > round($channel_height / 2 * $dbu)} {
    lappend channels [expr {($upper_bottom + $lower_top) / 2}]
  }
}
if {[llength $channels] != 2} {
  error "expected two channels between the macro rows, found [llength $channels]"
}

set lane_box   [lindex [dict get $region_boxes lanes] 0]
set lane_east  [lindex $lane_box 2]
set lane_mid   [expr {([lindex $lane_box 0] + $lane_east) / 2}]
set band_mid   [expr {($array_top + [$core yMax]) / 2}]

# Line of each region along which its places are spread: fixed coordinate,
# axis, and the span along it
set spare_lines [dict create \
  west_strip   [list [expr {([$core xMin] + $west_column) / 2}] y $array_bottom $array_top] \
  channel_a    [list [lindex $channels 0] x $west_column $array_east] \
  channel_b    [list [lindex $channels 1] x $west_column $array_east] \
  north_band   [list $band_mid x [$core xMin] [$core xMax]] \
  east_region  [list [expr {($lane_east + [$core xMax]) / 2}] y $array_bottom $array_top] \
  lane_strip   [list $lane_mid y $array_bottom $array_top]]

set spare_list [list]
set spare_flops [list]
set spare_ties [list]
dict for {region count} $spare_places {
  lassign [dict get $spare_lines $region] fixed axis low high
  for {set index 0} {$index < $count} {incr index} {
    set along [expr {$low + ($index + 0.5) * ($high - $low) / $count}]
    if {$axis eq "x"} {
      set x $along
      set y $fixed
    } else {
      set x $fixed
      set y $along
    }

    # A row of cells from the place eastward; legalization finds their sites
    set tie [new_inst $tie_low_cell spare_${region}_${index}_tie $x $y]
    set tie_net [odb::dbNet_create $block spare_${region}_${index}_low]
    [$tie findITerm L_LO] connect $tie_net
    lappend spare_ties $tie
    set offset [[$tie getMaster] getWidth]
    foreach {cell number} $spare_cluster {
      for {set copy 0} {$copy < $number} {incr copy} {
        set inst [new_inst $cell spare_${region}_${index}_${cell}_$copy [expr {$x + $offset}] $y]
        set offset [expr {$offset + [[$inst getMaster] getWidth]}]
        lappend spare_list $inst
        foreach iterm [$inst getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          switch [[$iterm getMTerm] getName] {
            CLK     { $iterm connect $clock_net }
            RESET_B { $iterm connect $reset_root }
            SCE     { $iterm connect $scan_enable_net }
            SCD     {}
            default { $iterm connect $tie_net }
          }
        }
        if {[[$inst getMaster] findMTerm CLK] ne "NULL"} {
          lappend spare_flops $inst
        }
      }
    }
  }
}
foreach inst [concat $spare_list $spare_ties] {
  join_fence $inst
}

# List of the spares' places, for the metal-only ECO
set file [open $report_dir/3_1_spares.rpt w]
puts $file [format "%-44s %-18s %10s %10s  %s" instance cell x_um y_um fence]
foreach inst $spare_list {
  lassign [$inst getLocation] x y
  puts $file [format "%-44s %-18s %10.2f %10.2f  %s" [$inst getName] [[$inst getMaster] getName] \
    [um_of $x] [um_of $y] [fence_of $x $y]]
}
puts $file "spares: [llength $spare_list] cells, [llength $spare_flops] scan flops"
close $file
puts "spares: [llength $spare_list] cells, [llength $spare_flops] scan flops"

# ============================================================================
# Shared tie cells
# ============================================================================

# Every input that a tie cell drives, by level. A tie that drives a port, or a
# buffer on the way to one, stays as it is for the scan stitching.
set tie_reach_dbu [expr {round($tie_reach * $dbu)}]
set tie_count_before 0
foreach {cell pin level} [list $tie_high_cell L_HI high $tie_low_cell L_LO low] {
  set items [list]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $cell} {
      continue
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL" && [llength [$net getBTerms]]} {
      continue
    }
    set to_port 0
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
          set output [[[$iterm getInst] findITerm X] getNet]
          if {$output ne "NULL" && [llength [$output getBTerms]]} {
            set to_port 1
          }
        }
      }
    }
    if {$to_port} {
      continue
    }
    incr tie_count_before
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend items [list $iterm {*}[pin_location $iterm]]
        }
      }
    }
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        $iterm disconnect
      }
      odb::dbNet_destroy $net
    }
  }

  set index 0
  foreach group [split_groups $items $tie_fanout $tie_reach_dbu] {
    lassign [drive_items $cell tie_${level}_$index $pin $group {*}[group_centre $group]] tie
    $tie setDoNotTouch 1
    incr index
  }
  set tie_count($level) $index
  set tie_pins($level) [llength $items]
}
set line [format "tie cells: %d before, %d after (%d high for %d pins, %d low for %d pins)" \
  $tie_count_before [expr {$tie_count(high) + $tie_count(low)}] $tie_count(high) $tie_pins(high) \
  $tie_count(low) $tie_pins(low)]
puts $line
set file [open $report_dir/3_1_ties.rpt w]
puts $file $line
close $file

# ============================================================================
# Core reset tree
# ============================================================================

# Buffers that synthesis put on the reset go, and their loads join the root
proc reset_loads {net} {
  set loads [list]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst] && ![$inst isDoNotTouch]} {
      set next [[$inst findITerm X] getNet]
      odb::dbInst_destroy $inst
      if {$next ne "NULL"} {
        lappend loads {*}[reset_loads $next]
        odb::dbNet_destroy $next
      }
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

set loads [reset_loads $reset_root]
foreach iterm $loads {
  $iterm disconnect
}
set items [lmap iterm $loads {list $iterm {*}[pin_location $iterm]}]

set level 0
set level_counts [list]
set tree_buffers [list]
set tree_nets [list]
while {1} {
  set groups [split_groups $items $reset_fanout [expr {1 << 40}]]
  set upper [expr {[llength $groups] <= $reset_fanout}]
  set buffer_cell [expr {$level == 0 ? $reset_leaf_buffer : $reset_upper_buffer}]
  set next_items [list]
  set index 0
  foreach group $groups {
    lassign [group_centre $group] x y
    lassign [drive_items $buffer_cell reset_tree_${level}_$index X $group $x $y] buffer net
    lappend tree_buffers $buffer
    lappend tree_nets $net
    lappend next_items [list [$buffer findITerm A] $x $y]
    incr index
  }
  lappend level_counts [llength $groups]
  set items $next_items
  incr level
  if {$upper} {
    break
  }
}

# The synchronizer's bypass multiplexer drives one strong buffer beside it,
# which drives the top of the tree
set root_driver ""
foreach iterm [$reset_root getITerms] {
  if {[$iterm isOutputSignal]} {
    set root_driver [$iterm getInst]
  }
}
lassign [drive_items $reset_root_buffer reset_tree_root X $items {*}[$root_driver getLocation]] root_buffer root_net
[$root_buffer findITerm A] connect $reset_root
lappend tree_buffers $root_buffer
lappend tree_nets $root_net

# Repair leaves the tree as built
foreach object [concat $tree_buffers $tree_nets [list $reset_root]] {
  $object setDoNotTouch 1
}

# Repair keeps the spare gates, but a spare flop stays free for the tree
# builder, which stops on an untouchable sink
foreach inst $spare_list {
  if {$inst ni $spare_flops} {
    $inst setDoNotTouch 1
  }
}

set line [format "reset tree: %d loads, %d levels of %s buffers (leaf first) under one root buffer" \
  [llength $loads] $level [join $level_counts ", "]]
puts $line
set file [open $report_dir/3_1_reset_tree.rpt w]
puts $file $line
close $file

global_connect
