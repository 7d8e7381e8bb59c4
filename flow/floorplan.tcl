# ============================================================================
# floorplan.tcl : outline, macros, pins, grid and scan flops
# ============================================================================

source [file join [file dirname [file normalize [info script]]] common.tcl]

# ============================================================================
# Netlist
# ============================================================================

read_kit_lefs
read_kit_libraries
read_verilog [expr {[info exists ::env(IN_DB)] ? $::env(IN_DB) : "$build/synth/pbex.v"}]
link_design pbex
read_sdc $sdc_func
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc to_dbu {microns} {
  return [expr {round($microns * $::dbu)}]
}

# Rounds to the nearest step of the grid, counted from the core's edge
proc snap {value origin step} {
  return [expr {$origin + round(($value - $origin) / $step) * $step}]
}

# ============================================================================
# Outline, rows and tracks
# ============================================================================

set core_right [expr {$core_left + $core_width}]
set core_top   [expr {$core_bottom + $core_height}]

initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]

foreach {layer x_pitch y_pitch x_offset y_offset} $tracks {
  make_tracks $layer -x_pitch $x_pitch -y_pitch $y_pitch -x_offset $x_offset -y_offset $y_offset
}

set_kit_parasitics

# ============================================================================
# Column macros
# ============================================================================

# Each column's two banks are found by master and by their generate indices
set column_insts [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $column_macro} {
    continue
  }
  if {![regexp {g_column\\?\[(\d+)\\?\].*g_bank\\?\[(\d+)\\?\]} [$inst getName] -> column bank]} {
    error "column macro [$inst getName] has no column and bank index"
  }
  dict set column_insts $column,$bank $inst
}
if {[dict size $column_insts] != 8} {
  error "expected 8 column macros, found [dict size $column_insts]"
}

set column_master [[ord::get_db] findMaster $column_macro]
set macro_width   [expr {[$column_master getWidth] / double($dbu)}]
set macro_height  [expr {[$column_master getHeight] / double($dbu)}]

# Macro columns from the west strip, on the site grid
set west_x [snap [expr {$core_left + $macro_west_strip}] $core_left $site_width]
set east_x [snap [expr {$west_x + $macro_width + $macro_column_gap}] $core_left $site_width]

# Macro rows from the south edge up, on the row grid. Each channel may have
# a height of its own.
foreach channel {a b} {
  set height($channel) [expr {[info exists channel_${channel}_height] ? [set channel_${channel}_height] : $channel_height}]
}
set row_y(4) [snap [expr {$core_bottom + $south_margin}] $core_bottom $row_height]
set row_y(3) [snap [expr {$row_y(4) + $macro_height + $height(b)}] $core_bottom $row_height]
set row_y(2) [snap [expr {$row_y(3) + $macro_height + $back_to_back_gap}] $core_bottom $row_height]
set row_y(1) [snap [expr {$row_y(2) + $macro_height + $height(a)}] $core_bottom $row_height]

foreach {row pair bank orient} $macro_rows {
  foreach column [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
    set inst [dict get $column_insts $column,$bank]
    set x [expr {$column % 2 == 0 ? $west_x : $east_x}]
    $inst setOrient $orient
    $inst setLocation [to_dbu $x] [to_dbu $row_y($row)]
    $inst setPlacementStatus FIRM
    puts [format "column %d bank %d: row %d %s at (%.2f, %.2f)" $column $bank $row $orient $x $row_y($row)]
  }
}

# ============================================================================
# Burst table macro
# ============================================================================

# In the north-east corner, on the grid; the halo covers the slivers left
set table_insts [list]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $table_macro} {
    lappend table_insts $inst
  }
}
if {[llength $table_insts] != 1} {
  error "expected one burst table macro, found [llength $table_insts]"
}
set table_inst   [lindex $table_insts 0]
set table_master [$table_inst getMaster]
set table_x [expr {$core_right - [$table_master getWidth] / double($dbu)}]
set table_y [expr {$core_top - [$table_master getHeight] / double($dbu)}]
set table_x [expr {$core_left + floor(($table_x - $core_left) / $site_width) * $site_width}]
set table_y [expr {$core_bottom + floor(($table_y - $core_bottom) / $row_height) * $row_height}]

# Pins at the bottom edge face the parser and sequencer below
$table_inst setOrient R0
$table_inst setLocation [to_dbu $table_x] [to_dbu $table_y]
$table_inst setPlacementStatus FIRM
puts [format "burst table: R0 at (%.2f, %.2f)" $table_x $table_y]

# ============================================================================
# Keep-outs
# ============================================================================

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

set array_left  $west_x
set array_right [expr {$east_x + $macro_width}]

proc add_blockage {x0 y0 x1 y1 {kind hard}} {
  set blockage [odb::dbBlockage_create $::block [to_dbu $x0] [to_dbu $y0] [to_dbu $x1] [to_dbu $y1]]
  if {$kind eq "soft"} {
    $blockage setSoft
  }
  return $blockage
}

# Gap between the back-to-back rows 2 and 3
add_blockage $array_left [expr {$row_y(3) + $macro_height}] $array_right $row_y(2)

# Strip under the south row
add_blockage $array_left $core_bottom $array_right $row_y(4)

# Vertical channel beside each macro row
foreach row {1 2 3 4} {
  add_blockage [expr {$west_x + $macro_width}] $row_y($row) $east_x \
    [expr {$row_y($row) + $macro_height}] $channel_keepout
}

# ============================================================================
# Scan flops
# ============================================================================

source $flow_dir/scan_swap.tcl

# One tie cell for each load, near it
repair_tie_fanout -separation $tie_separation $tie_high_cell/L_HI
repair_tie_fanout -separation $tie_separation $tie_low_cell/L_LO

# ============================================================================
# Pins
# ============================================================================

# Anchor of the equalizer pins: halfway between the centres of channels A and B
set channel_a_mid [expr {($row_y(2) + $macro_height + $row_y(1)) / 2}]
set channel_b_mid [expr {($row_y(4) + $macro_height + $row_y(3)) / 2}]
set channels_mid  [expr {($channel_a_mid + $channel_b_mid) / 2}]

# A level that takes another's slot places every signal pin where that
# level's table has it, with the pin shapes of the groups below
if {[info exists pin_table]} {
  set pin_size($pin_layer_ns) [list 0.2 0.72]
  set pin_size($pin_layer_ew) [list 0.72 0.2]
  set table [open [file join [file dirname $flow_dir] $pin_table]]
  set placed_pins 0
  while {[gets $table line] >= 0} {
    if {[string match "#*" $line] || [llength $line] != 6} {
      continue
    }
    lassign $line edge order name layer x y
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $pin_size($layer)
    incr placed_pins
  }
  close $table
  if {$placed_pins != [llength [get_ports *]]} {
    error "$pin_table places $placed_pins pins of [llength [get_ports *]]"
  }
  set pin_groups {}
}

# Groups that share an edge and an anchor are placed as one
set pin_regions [dict create]
foreach {pattern edge anchor} $pin_groups {
  set names [list]
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  dict lappend pin_regions "$edge $anchor" {*}[lsort -dictionary $names]
}

foreach {layer x_pitch y_pitch x_offset y_offset} $tracks {
  set track_pitch($layer,x) $x_pitch
  set track_pitch($layer,y) $y_pitch
}

dict for {key names} $pin_regions {
  lassign $key edge anchor
  if {$edge eq "left" || $edge eq "right"} {
    set length $die_height
    set pitch  [expr {$track_pitch($pin_layer_ew,y) * $pin_pitch_tracks}]
  } else {
    set length $die_width
    set pitch  [expr {$track_pitch($pin_layer_ns,x) * $pin_pitch_tracks}]
  }
  set centre [expr {$anchor eq "channels" ? $channels_mid : $anchor * $length}]
  set half   [expr {0.75 * [llength $names] * $pitch}]
  set low    [format %.2f [expr {$centre - $half}]]
  set high   [format %.2f [expr {$centre + $half}]]
  set_io_pin_constraint -pin_names $names -region $edge:$low-$high -group -order
  puts "pins on $edge $low to $high: [llength $names]"
}

if {![info exists pin_table]} {
  place_pins -hor_layers $pin_layer_ew -ver_layers $pin_layer_ns \
    -min_distance $pin_pitch_tracks -min_distance_in_tracks -corner_avoidance $pin_corner_keep
}

# ============================================================================
# Power grid
# ============================================================================

add_global_connection -net $power_net  -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
foreach pin $macro_power_pins {
  add_global_connection -net $power_net -pin_pattern "^$pin\$"
}
foreach pin $macro_ground_pins {
  add_global_connection -net $ground_net -pin_pattern "^$pin\$"
}
global_connect

set_voltage_domain -name CORE -power $power_net -ground $ground_net

# Rails to TopMetal1 straps through via stacks; the straps are the block's pins
define_pdn_grid -name core_grid -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core_grid -layer $rail_layer -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer $strap_layer -width $strap_width \
  -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core_grid -layers [list $rail_layer $strap_layer]

# Metal5 over each macro, down to its Metal4 pins and up to the straps
define_pdn_grid -name macro_grid -macro -cells [list $column_macro $table_macro] \
  -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid macro_grid -layer $macro_strap_layer -width $macro_strap_width \
  -pitch $macro_strap_pitch -spacing $macro_strap_space -offset $macro_strap_offset
add_pdn_connect -grid macro_grid -layers [list Metal4 $macro_strap_layer]
add_pdn_connect -grid macro_grid -layers [list $macro_strap_layer $strap_layer]

pdngen

# ============================================================================
# Utilization forecast
# ============================================================================

lassign [design_areas] cell_area macro_area
set final_area [expr {$cell_area + $layout_cell_area + $macro_area}]
set core_area  [expr {$core_width * $core_height}]
set needed     [expr {$final_area / ($utilization / 100.0)}]

set file [open $report_dir/2_floorplan.area.rpt w]
puts $file [format "cells after scan swap   %12.0f um2" $cell_area]
puts $file [format "macros                  %12.0f um2" $macro_area]
puts $file [format "core                    %12.0f um2 (%.2f x %.2f um)" $core_area $core_width $core_height]
puts $file [format "forecast utilization    %12.1f %%" [expr {100.0 * $final_area / $core_area}]]
puts $file [format "core for %.0f%%           %12.0f um2 (%.0f x %.0f um)" $utilization $needed \
  [expr {sqrt($needed * $core_aspect)}] [expr {sqrt($needed / $core_aspect)}]]
close $file
puts [exec cat $report_dir/2_floorplan.area.rpt]

save_checkpoint
