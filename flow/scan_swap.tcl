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
  set scan_master [[ord::get_db] findMaster [dict get $scan_flop_map $plain]]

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

  dict incr swapped $plain
}

dict for {plain count} $swapped {
  puts [format "scan swap: %6d %s to %s" $count $plain [dict get $scan_flop_map $plain]]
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
