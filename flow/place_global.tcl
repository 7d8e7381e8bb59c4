# ============================================================================
# place_global.tcl : global placement and scan stitching
# ============================================================================

source [file join [file dirname [file normalize [info script]]] common.tcl]

load_checkpoint

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Regions
# ============================================================================

set core [$block getCoreArea]
set array_east   0
set array_top    0
set array_bottom [$core yMax]
set column_east  [$core xMax]
set table_bottom [$core yMax]
set table_west   [$core xMax]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set master [[$inst getMaster] getName]
  if {$master eq $column_macro} {
    set array_east [expr {max($array_east, [$box xMax])}]
    set array_top  [expr {max($array_top, [$box yMax])}]
    set array_bottom [expr {min($array_bottom, [$box yMin])}]
  } elseif {$master eq $table_macro} {
    set table_bottom [$box yMin]
    set table_west   [$box xMin]
  }
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] getName] eq $column_macro && [$box xMax] == $array_east} {
    set column_east [expr {min($column_east, [$box xMin])}]
  }
}

# Unit of every cell, written for the placement picture
source $flow_dir/units.tcl
set unit_of [cell_units $block]
set file [open $report_dir/3_1_units.txt w]
dict for {name unit} $unit_of {
  puts $file "$unit $name"
}
close $file

# Cell area of each fence's units
set member_area [dict create]
dict for {name members} $unit_regions {
  dict set member_area $name 0.0
}
dict for {cell unit} $unit_of {
  set master [[$block findInst $cell] getMaster]
  dict for {name members} $unit_regions {
    if {$unit in $members && ![$master isBlock]} {
      dict set member_area $name [expr {[dict get $member_area $name] + \
        [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    }
  }
}

# The sequencer's north band reaches west of the array's east column where a
# fill limit is set, as far as that fill needs. Its second box is the strip
# west of the burst table.
set gap [expr {round($region_gap * $dbu)}]
set lanes_east [expr {$array_east + $gap + round($lane_select_width * $dbu)}]
set sequencer_west $column_east
set sequencer_east [$core xMax]
if {[info exists sequencer_east_edge] && $sequencer_east_edge eq "lanes"} {
  set sequencer_east $lanes_east
}
if {[info exists sequencer_fill]} {
  set band_low  [expr {$array_top + $gap}]
  set needed    [expr {[dict get $member_area sequencer] / $sequencer_fill * $dbu * $dbu}]
  set east_part [expr {($sequencer_east - $column_east) * double($table_bottom - $band_low) + \
                       ($table_west - $column_east) * double([$core yMax] - $table_bottom)}]
  set depth     [expr {double([$core yMax] - $band_low)}]
  set sequencer_west [expr {max([$core xMin], $column_east - round(max(0.0, $needed - $east_part) / $depth))}]
}
set region_boxes [dict create \
  lanes     [list [list [expr {$array_east + $gap}] $array_bottom $lanes_east $array_top]] \
  sequencer [list [list $sequencer_west [expr {$array_top + $gap}] $sequencer_east $table_bottom] \
                  [list $sequencer_west $table_bottom $table_west [$core yMax]]]]

dict for {name members} $unit_regions {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach box [dict get $region_boxes $name] {
    odb::dbBox_create $region {*}$box
  }
  set group [odb::dbGroup_create $region $name]
  set count 0
  dict for {cell unit} $unit_of {
    set inst [$block findInst $cell]
    if {$unit in $members && ![[$inst getMaster] isBlock]} {
      $group addInst $inst
      incr count
    }
  }
  if {$count == 0} {
    error "region $name holds no cell"
  }
  puts [format "region %-10s %5d cells  %s um" $name $count \
    [lmap box [dict get $region_boxes $name] {lmap value $box {expr {$value / double($dbu)}}}]]
}

# Fill of each fence by its units' synthesized and swapped cells
set file [open $report_dir/3_1_regions.rpt w]
puts $file [format "%-10s %12s %12s %7s" region "cells um2" "area um2" fill]
dict for {name boxes} $region_boxes {
  set area 0.0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set area [expr {$area + ($x1 - $x0) * double($y1 - $y0) / $dbu / $dbu}]
  }
  puts $file [format "%-10s %12.0f %12.0f %6.1f%%" $name [dict get $member_area $name] $area \
    [expr {100.0 * [dict get $member_area $name] / $area}]]
}
close $file
puts [exec cat $report_dir/3_1_regions.rpt]

set lane_select [list]
dict for {name unit} $unit_of {
  set inst [$block findInst $name]
  if {$unit eq "lane_select" && ![[$inst getMaster] isBlock]} {
    lappend lane_select $inst
  }
}
set_placement_padding -instances $lane_select -left $lane_select_pad -right $lane_select_pad

# ============================================================================
# Global placement
# ============================================================================

global_placement -timing_driven -routability_driven -density $place_density \
  -pad_left $place_pad_left -pad_right $place_pad_right

level_step global_placement

# ============================================================================
# Scan chains
# ============================================================================

source $flow_dir/scan_stitch.tcl

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -placement
report_stage_timing 3_1_gpl

save_checkpoint
