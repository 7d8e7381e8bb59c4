# ============================================================================
# scan_swap.tcl : plain flops replaced by scan flops
# ============================================================================

set scan_enable_net [[$block findBTerm $scan_enable_port] getNet]
set swapped [dict create]

foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if {![dict exists $scan_flop_map $plain]} {
    continue
  }
  set scan_name [dict get $scan_flop_map $plain]

  # Where the map gives a flop without QN, a flop whose QN is used keeps one
  # that has it
  set inverted [$inst findITerm QN]
  if {[info exists scan_flop_qn_map] && [dict exists $scan_flop_qn_map $scan_name]
      && $inverted ne "NULL" && [$inverted getNet] ne "NULL"} {
    set scan_name [dict get $scan_flop_qn_map $scan_name]
  }
  set scan_master [[ord::get_db] findMaster $scan_name]

  # Connections by pin name
  set connections [list]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }

  # Same name and connections on the scan master; SCD is left for stitching
  set name [$inst getName]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_enable_net

  dict incr swapped "$plain $scan_name"
}

dict for {pair count} $swapped {
  puts [format "scan swap: %6d %s to %s" $count {*}$pair]
}

set plain_left 0
foreach inst [$block getInsts] {
  if {[dict exists $scan_flop_map [[$inst getMaster] getName]]} {
    incr plain_left
  }
}
if {$plain_left} {
  error "scan swap left $plain_left plain flops"
}
