# ============================================================================
# revf_read_repair.tcl : column read paths and skew mended on extracted wires
# ============================================================================
# Sourced by route.tcl inside its repair on extracted wires

# The lead of each column macro is chosen at the tree on estimated wires.
# Routed clock wires make the tree later, most of all under buffers that
# drive long wires, so the latest registers and the macros move apart and
# a read path can lose more than its target left. On extracted wires the
# slowest buffer on the way to the latest register is sized up while that
# register comes earlier and no hold path fails, and then each lead buffer
# is sized again: the size that clocks the macro latest while its read
# paths keep the routed target, with the macro's inputs above their
# reserve. The touched nets are routed again with the rest of the round.

proc repair_clock_arrival {pin_name} {
  set pin [get_pins $pin_name]
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    error "no clock arrival at $pin_name"
  }
  return [sta::time_sta_ui [$path arrival]]
}

proc repair_slack {direction name} {
  set path_end [find_timing_paths $direction [get_cells $name] -path_delay max -corner $::clock_lead_corner]
  return [expr {$path_end eq "" ? 1e9 : [get_property $path_end slack]}]
}

proc latest_register {} {
  set latest 0.0
  set latest_pin ""
  foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
    set arrival [repair_clock_arrival [get_full_name $pin]]
    if {$arrival > $latest} {
      set latest $arrival
      set latest_pin [get_full_name $pin]
    }
  }
  return [list $latest $latest_pin]
}

# Clock buffers from a register's clock pin up to the port
proc clock_buffers {pin_name} {
  set block [ord::get_db_block]
  regexp {^(.*)/([^/]+)$} $pin_name -> inst_name term_name
  set net [[[$block findInst $inst_name] findITerm $term_name] getNet]
  set buffers [list]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend buffers $inst
    }
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
  }
  return $buffers
}

set repair_block [ord::get_db_block]
set read_report  [open $report_dir/5_route.read_repair.rpt w]

# ============================================================================
# Latest registers
# ============================================================================

lassign [latest_register] register_latest latest_pin
puts $read_report [format "latest register %.3f ns at %s" $register_latest $latest_pin]
set hold_before [worst_slack -min]

for {set round 0} {$round < $clock_repair_rounds} {incr round} {
  set slowest ""
  set slowest_delay 0.0
  foreach inst [clock_buffers $latest_pin] {
    set master [[$inst getMaster] getName]
    if {$master eq [lindex $clock_lead_buffers end]} {
      continue
    }
    set delay [expr {[repair_clock_arrival [$inst getName]/X] - [repair_clock_arrival [$inst getName]/A]}]
    if {$delay > $slowest_delay} {
      set slowest $inst
      set slowest_delay $delay
    }
  }
  if {$slowest eq ""} {
    break
  }

  set kept [[$slowest getMaster] getName]
  set size [lindex $clock_lead_buffers [expr {[lsearch $clock_lead_buffers $kept] + 1}]]
  $slowest swapMaster [[ord::get_db] findMaster $size]
  lassign [latest_register] trial_latest trial_pin
  set trial_hold [worst_slack -min]
  if {$trial_latest > $register_latest - 0.01 || $trial_hold < min($hold_before, 0.0)} {
    $slowest swapMaster [[ord::get_db] findMaster $kept]
    break
  }
  puts $read_report [format "  %s %s to %s: latest register %.3f ns at %s, hold %+.3f ns" \
    [$slowest getName] $kept $size $trial_latest $trial_pin $trial_hold]
  set register_latest $trial_latest
  set latest_pin $trial_pin
}

set read_floor [expr {$register_latest - $macro_routed_skew_bound * $clock_late_derate}]
puts $read_report [format "macros no earlier than %.3f ns, routed read target %.3f ns" \
  $read_floor $macro_read_routed_target]

# ============================================================================
# Lead buffers
# ============================================================================

# Choice by rank: the read target and the floor met, then the read target
# alone, then the most read slack; among equals the latest clock
proc lead_rank {read clock floor} {
  if {$read >= $::macro_read_routed_target} {
    return [expr {$clock >= $floor ? 2 : 1}]
  }
  return 0
}

puts $read_report [format "%-52s %-14s %-14s %8s %8s %8s" macro before after read input clock]

foreach inst [$repair_block getInsts] {
  if {[[$inst getMaster] getName] ne $column_macro} {
    continue
  }
  set name   [$inst getName]
  set lead   [[[[$inst findITerm A_CLK] getNet] getFirstOutput] getInst]
  set before [[$lead getMaster] getName]

  if {[string match clock_lead_* [$lead getName]]} {
    set best ""
    foreach size $clock_lead_buffers {
      $lead swapMaster [[ord::get_db] findMaster $size]
      set trial_read  [repair_slack -from $name]
      set trial_input [repair_slack -to $name]
      set trial_clock [repair_clock_arrival $name/A_CLK]
      puts $read_report [format "  %-14s read %+.3f input %+.3f clock %.3f" $size $trial_read $trial_input $trial_clock]
      if {$trial_input < $macro_input_reserve} {
        continue
      }
      set rank [lead_rank $trial_read $trial_clock $read_floor]
      if {$best eq "" || $rank > $best_rank
          || ($rank == $best_rank && ($rank > 0 ? $trial_clock > $best_clock : $trial_read > $best_read))} {
        set best       $size
        set best_rank  $rank
        set best_read  $trial_read
        set best_clock $trial_clock
      }
    }
    $lead swapMaster [[ord::get_db] findMaster [expr {$best eq "" ? $before : $best}]]
  }

  puts $read_report [format "%-52s %-14s %-14s %+8.3f %+8.3f %8.3f" $name $before \
    [[$lead getMaster] getName] [repair_slack -from $name] [repair_slack -to $name] \
    [repair_clock_arrival $name/A_CLK]]
}

close $read_report
puts [exec cat $report_dir/5_route.read_repair.rpt]
