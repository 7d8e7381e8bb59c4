# ============================================================================
# eco_revc.tcl : revision C, map check logic on revision B
# ============================================================================

source [file join [file dirname [file normalize [info script]]] common.tcl]
source $flow_dir/settings_revc.tcl
source $flow_dir/eco_procs.tcl

set ::HOLD_UNCERTAINTY $revc_hold_uncertainty
set ::MAX_TRANSITION   $revc_max_transition
set ::clock_tree_built 1
load_checkpoint
set_kit_via_resistance
router_hook parasitics

set block [ord::get_db_block]
set start [layout_state]

# Revision B's layout state, for the later passes to count edits from
set file [open $report_dir/eco_start.state w]
puts $file $start
close $file

annotate_extracted revc_start
set timing_lines [list [timing_line start]]
puts [lindex $timing_lines end]

# The router follows every change from here, the new cells and nets included
remove_fillers
global_route -start_incremental

# ============================================================================
# Registers by name
# ============================================================================

# Register names without the escapes and the suffix that synthesis adds
set registers [dict create]
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    set name [string map {\\ {}} [$inst getName]]
    dict set registers [regsub {\$[^$]*$} $name {}] $inst
  }
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    error "no register $name in the database"
  }
  return [dict get $::registers $name]
}

# ============================================================================
# Added register
# ============================================================================

# The new register takes the clock, reset and scan enable nets of its scan
# neighbour, and joins that register's chain right after it
set anchor [register [string map {\\ {}} $revc_scan_after]]
set flop [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_sdfrbp_1] $revc_new_register]
foreach pin {CLK RESET_B SCE} {
  [$flop findITerm $pin] connect [[$anchor findITerm $pin] getNet]
}
set register_name [regsub {\$[^$]*$} $revc_new_register {}]
set flop_q [odb::dbNet_create $block $register_name]
[$flop findITerm Q] connect $flop_q

set anchor_q [[$anchor findITerm Q] getNet]
set next_scan [list]
foreach iterm [$anchor_q getITerms] {
  if {[[$iterm getMTerm] getName] eq "SCD"} {
    lappend next_scan $iterm
  }
}
if {[llength $next_scan] != 1} {
  error "register $revc_scan_after feeds [llength $next_scan] scan inputs, not one"
}
[lindex $next_scan 0] disconnect
[lindex $next_scan 0] connect $flop_q
[$flop findITerm SCD] connect $anchor_q
dict set registers $register_name $flop
set next_scan_name [[[lindex $next_scan 0] getInst] getName]

# ============================================================================
# Check logic
# ============================================================================

# The synthesized logic: port widths, and each cell with its connections
set file [open $::env(ECO_LOGIC)]
set text [read $file]
close $file
set widths [dict create]
foreach {match direction high name} [regexp -all -inline {(input|output)\s+(?:\[(\d+):0\]\s+)?(\w+)\s*;} $text] {
  dict set widths $name [expr {$high eq "" ? 1 : $high + 1}]
}
set cells [regexp -all -inline {(sg13g2_\w+)\s+(\S+)\s*\(([^;]*)\);} $text]

# Design nets of the logic's port bits
proc port_bits {port register bits} {
  set width [dict get $::widths $port]
  if {$bits eq ""} {
    for {set k 0} {$k < $width} {incr k} {
      lappend bits $k
    }
  }
  if {[llength $bits] != $width} {
    error "port $port has $width bits, and [llength $bits] registers are listed"
  }
  set names [list]
  for {set k 0} {$k < $width} {incr k} {
    set port_bit [expr {$width == 1 ? $port : "$port\[$k\]"}]
    set register_bit [expr {$width == 1 && [dict exists $::registers $register] ? $register : "$register\[[lindex $bits $k]\]"}]
    lappend names $port_bit $register_bit
  }
  return $names
}

# A register that resets to 1 is built from a flop that resets to 0 and holds
# the complement, so its output reaches the logic through an inverter
proc holds_complement {inst} {
  return [regexp {\$_DFFE?_P[PN]1P?_$} [$inst getName]]
}

set added [list]
set port_nets [dict create]
foreach {port register bits} $revc_logic_inputs {
  foreach {port_bit register_bit} [port_bits $port $register $bits] {
    set source [register $register_bit]
    set net [[$source findITerm Q] getNet]
    if {[holds_complement $source]} {
      set inverter [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_inv_1] \
        revc_inverter_[string map {[ _ ] {}} $port_bit]]
      set true_net [odb::dbNet_create $block revc_[string map {[ _ ] {}} $port_bit]]
      [$inverter findITerm A] connect $net
      [$inverter findITerm Y] connect $true_net
      lappend added $inverter
      set net $true_net
    }
    dict set port_nets $port_bit $net
  }
}

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set buffer [[lindex $loads 0] getInst]
    if {[string match sg13g2_buf* [[$buffer getMaster] getName]]} {
      set net [[$buffer findITerm X] getNet]
    }
  }
  return $net
}

foreach {port name} $revc_logic_ports {
  dict set port_nets $port [port_net $name]
}

# Each listed register's D pin moves to the logic's output, and its former
# net becomes the logic's input
foreach {port register bits} $revc_logic_pairs {
  foreach {port_bit register_bit} [port_bits ${port}_eco $register $bits] {
    if {[holds_complement [register $register_bit]]} {
      error "register $register_bit holds its complement, and its D pin is not replaced"
    }
    set d_pin [[register $register_bit] findITerm D]
    set old_net [$d_pin getNet]
    set new_net [odb::dbNet_create $block revc_[string map {[ _ ] {}} $port_bit]]
    if {$old_net ne "NULL"} {
      $d_pin disconnect
      dict set port_nets [string map {_eco[ _d[} [regsub {_eco$} $port_bit _d]] $old_net
    } elseif {[dict exists $widths ${port}_d]} {
      error "register $register_bit has no D net"
    }
    $d_pin connect $new_net
    dict set port_nets $port_bit $new_net
  }
}

lappend added $flop
foreach {match master name pins} $cells {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] revc_[string trim $name _]]
  lappend added $inst
  foreach {connection pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $pins] {
    set net [string trim $net]
    if {![dict exists $port_nets $net]} {
      dict set port_nets $net [odb::dbNet_create $block revc_net_[string trim $net _]]
    }
    [$inst findITerm $pin] connect [dict get $port_nets $net]
  }
}
set logic_cells [expr {[llength $cells] / 4}]
puts "check logic: $logic_cells cells, [expr {[llength $added] - $logic_cells - 1}] inverters, one register after $revc_scan_after"

# Every port bit must be in use
dict for {name width} $widths {
  for {set k 0} {$k < $width} {incr k} {
    set port_bit [expr {$width == 1 ? $name : "$name\[$k\]"}]
    if {![dict exists $port_nets $port_bit]} {
      error "logic port $port_bit is not connected"
    }
  }
}
global_connect

# ============================================================================
# Placement next to the fan-in
# ============================================================================

# Each new cell goes to the mean place of the placed cells on its nets,
# in rounds, so that cells fed only by new cells follow those

proc cell_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

for {set round 0} {$round < 4} {incr round} {
  foreach inst $added {
    set xs [list]
    set ys [list]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![signal_net $net] || [llength [$net getITerms]] > 64} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst ne $inst && [$other_inst isPlaced]} {
          lassign [cell_centre $other_inst] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {[llength $xs]} {
      $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
                        [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]
      $inst setPlacementStatus PLACED
    }
  }
}
foreach inst $added {
  if {![$inst isPlaced]} {
    error "cell [$inst getName] has no placed neighbour"
  }
}

# The logic joins the sequencer's region, since cells outside a region's
# group are kept out of it
set group [$anchor getGroup]
if {$group ne "NULL"} {
  foreach inst $added {
    $group addInst $inst
  }
}
legalize $start
route_edits $start

annotate_extracted revc_logic
lappend timing_lines [timing_line "logic"]
puts [lindex $timing_lines end]

# ============================================================================
# Rounds of repair and routing
# ============================================================================

proc repair_needed {} {
  return [expr {[sta::max_slew_violation_count] > 0
                || min([worst_slack max slow], [worst_slack max fast]) < $::revc_setup_margin
                || min([worst_slack min slow], [worst_slack min fast]) < $::revc_hold_margin}]
}

# Unchanged cells stay locked, so that repair moves only new cells. The
# mode ports lose their case for slew repair, as on revision B.
for {set round 1} {$round <= $revc_repair_rounds && [repair_needed]} {incr round} {
  set before [layout_state]
  remove_fillers
  global_route -start_incremental
  set locked [lock_unchanged $before]
  unset_case_analysis [get_ports $mode_ports]
  repair_design -slew_margin $routed_slew_margin -cap_margin $repair_cap_margin
  set_case_analysis 0 [get_ports $mode_ports]
  repair_timing -setup -setup_margin $revc_setup_margin
  repair_timing -hold -hold_margin $revc_hold_margin -max_buffer_percent $hold_buffer_percent \
    {*}[router_options routed_hold_repair]
  unlock $locked
  legalize $before
  route_edits $before

  annotate_extracted revc_round
  lappend timing_lines [timing_line "round $round"]
  puts [lindex $timing_lines end]
}

# ============================================================================
# Database and records
# ============================================================================

filler_placement $fill_cells
global_connect
check_placement -verbose
save_checkpoint

# Chain order with the new register after its neighbour
set order [open $::env(SCAN_ORDER)]
set lines [split [string trimright [read $order] \n] \n]
close $order
set anchor_name [$anchor getName]
set index -1
foreach line $lines {
  incr index
  if {[regexp {^(\d+) (.*)$} $line -> chain name] && $name eq $anchor_name} {
    break
  }
}
if {$name ne $anchor_name} {
  error "register $anchor_name is in no chain of the order"
}
set file [open $build/scan_chains.txt w]
puts $file [join [linsert $lines [expr {$index + 1}] "$chain $revc_new_register"] \n]
close $file

set file [open $report_dir/eco_func.timing.rpt w]
puts $file [join $timing_lines \n]
close $file
puts [join $timing_lines \n]
puts "register $revc_new_register feeds the scan input of $next_scan_name"
