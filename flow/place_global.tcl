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

# The sequencer's second box is the strip west of the burst table
set gap [expr {round($region_gap * $dbu)}]
set region_boxes [dict create \
  lanes     [list [list [expr {$array_east + $gap}] $array_bottom \
                  [expr {$array_east + $gap + round($lane_select_width * $dbu)}] $array_top]] \
  sequencer [list [list $column_east [expr {$array_top + $gap}] [$core xMax] $table_bottom] \
                  [list $column_east $table_bottom $table_west [$core yMax]]]]

# Unit of every cell, written for the placement picture
source $flow_dir/units.tcl
set unit_of [cell_units $block]
set file [open $report_dir/3_1_units.txt w]
dict for {name unit} $unit_of {
  puts $file "$unit $name"
}
close $file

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
