# ============================================================================
# scan_stitch.tcl : scan chains stitched by location
# ============================================================================

set scan_masters [dict values $scan_flop_map]
if {[info exists scan_flop_qn_map]} {
  lappend scan_masters {*}[dict values $scan_flop_qn_map]
}
set scan_masters [lsort -unique $scan_masters]

# ============================================================================
# Clock domains
# ============================================================================

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Follows a clock pin back through clock gates and buffers to its port
proc clock_port {iterm} {
  set net [$iterm getNet]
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

# ============================================================================
# Scan flops and synchronizer pairs
# ============================================================================

set flops(core) [list]
set flops(axi)  [list]
set second_stage [dict create]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} {
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  if {$port eq $core_clock_port} {
    lappend flops(core) $inst
  } elseif {$port eq $axi_clock_port} {
    lappend flops(axi) $inst
  } else {
    error "scan flop [$inst getName] is clocked from '$port'"
  }

  # A first stage takes a constant one; its second stage follows it in the chain,
  # so that no chain ends on it and its output reaches no new register
  set data_driver [net_driver [[$inst findITerm D] getNet]]
  if {$data_driver ne "" && [[[$data_driver getInst] getMaster] getName] eq $tie_high_cell} {
    foreach load [[[$inst findITerm Q] getNet] getITerms] {
      if {[[$load getMTerm] getName] eq "D" && [[[$load getInst] getMaster] getName] in $scan_masters} {
        dict set second_stage $inst [$load getInst]
      }
    }
  }
}

set followers [dict values $second_stage]

# ============================================================================
# Order by location
# ============================================================================

# Serpentine over bands from north to south, west to east in every other band
proc serpentine {insts} {
  set keyed [list]
  foreach inst $insts {
    if {$inst in $::followers} {
      continue
    }
    lassign [$inst getLocation] x y
    set band [expr {int(($::core_top_dbu - $y) / $::band_dbu)}]
    set along [expr {$band % 2 == 0 ? $x : -$x}]
    set unit [list $inst]
    if {[dict exists $::second_stage $inst]} {
      lappend unit [dict get $::second_stage $inst]
    }
    lappend keyed [list $band $along $unit]
  }
  set ordered [list]
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

set core_top_dbu [[$block getCoreArea] yMax]
set band_dbu     [expr {round($scan_band_height * $dbu)}]

# Core units cut into chains of equal length, the AXI domain on its own
set core_units [serpentine $flops(core)]
set core_chains [expr {$scan_chains - 1}]
set core_count [llength $flops(core)]
set chain 0
set taken 0
for {set index 0} {$index < $scan_chains} {incr index} {
  set chain_insts($index) [list]
}
foreach unit $core_units {
  if {$taken >= ($chain + 1) * $core_count / double($core_chains)} {
    incr chain
  }
  lappend chain_insts($chain) {*}$unit
  incr taken [llength $unit]
}
foreach unit [serpentine $flops(axi)] {
  lappend chain_insts($axi_chain) {*}$unit
}

# ============================================================================
# Connections
# ============================================================================

proc output_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "scan_q_[incr ::new_nets]"]
    $iterm connect $net
  }
  return $net
}

# Removes a cell whose outputs drive nothing, and then its idle inputs
proc remove_idle {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return
    }
  }
  set inputs [list]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    if {[llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
      set driver [[lindex [$net getITerms] 0] getInst]
      [lindex [$net getITerms] 0] disconnect
      odb::dbNet_destroy $net
      remove_idle $driver
    }
  }
}

set new_nets 0
for {set index 0} {$index < $scan_chains} {incr index} {
  set insts $chain_insts($index)
  if {[llength $insts] == 0} {
    error "scan chain $index is empty"
  }

  set in_net [[$block findBTerm "$scan_in_port\[$index\]"] getNet]
  [[lindex $insts 0] findITerm SCD] connect $in_net
  for {set k 1} {$k < [llength $insts]} {incr k} {
    [[lindex $insts $k] findITerm SCD] connect [output_net [lindex $insts [expr {$k - 1}]]]
  }

  # The output port leaves its constant driver for the last flop
  set out_bterm [$block findBTerm "$scan_out_port\[$index\]"]
  set out_net [$out_bterm getNet]
  set driver [net_driver $out_net]
  if {$driver ne ""} {
    $driver disconnect
    remove_idle [$driver getInst]
  }
  set last_net [output_net [lindex $insts end]]
  $out_bterm disconnect
  $out_bterm connect $last_net
  if {[llength [$out_net getITerms]] == 0 && [llength [$out_net getBTerms]] == 0} {
    odb::dbNet_destroy $out_net
  }
}

# ============================================================================
# Record
# ============================================================================

set file [open $report_dir/3_1_scan_chains.rpt w]
puts $file [format "%-6s %-6s %8s  %s" chain domain flops "first, last"]
for {set index 0} {$index < $scan_chains} {incr index} {
  set insts $chain_insts($index)
  puts $file [format "%-6d %-6s %8d  %s, %s" $index [expr {$index == $axi_chain ? "axi" : "core"}] \
    [llength $insts] [[lindex $insts 0] getName] [[lindex $insts end] getName]]
}
puts $file "synchronizer pairs kept together: [dict size $second_stage]"
close $file
puts [exec cat $report_dir/3_1_scan_chains.rpt]

# Flop order of every chain, scan input first, for the shift simulation
set file [open $build/scan_chains.txt w]
for {set index 0} {$index < $scan_chains} {incr index} {
  foreach inst $chain_insts($index) {
    puts $file "$index [$inst getName]"
  }
}
close $file
