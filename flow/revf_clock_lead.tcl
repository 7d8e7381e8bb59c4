# ============================================================================
# revf_clock_lead.tcl : column macros clocked ahead of the registers
# ============================================================================
# Sourced by cts.tcl once the tree is built, ahead of timing repair

# The column macros' read data leaves about 6.8 ns after their clock at the
# slow corner, so at 7.4404 ns their capture registers need the macro clock
# ahead of their own. Each column macro gets a buffer of its own, driven
# from one ancestor net of its leaf: the nearest one that
# gives the read paths their target slack, or else the one that gives them
# the most, while the macro's inputs keep their reserve. The nearest keeps
# the tree's skew over all sinks smallest.

set lead_block [ord::get_db_block]
set lead_dbu   [$lead_block getDbUnitsPerMicron]

set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Latest arrival of the clock at a pin, after the clock's edge, in ns
proc clock_arrival {pin_name} {
  set pin [get_pins $pin_name]
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    error "no clock arrival at $pin_name"
  }
  return [sta::time_sta_ui [$path arrival]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# Nets from the leaf up to the root buffer's output, with the arrival at
# each net's first load
proc ancestor_nets {net} {
  set found [list]
  while {1} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      break
    }
    set input [[$inst findITerm A] getNet]
    if {$input eq "NULL" || [driver_of $input] eq ""} {
      break
    }
    lappend found $input
    set net $input
  }
  return $found
}

# Clock pins of the registers that a macro's read data reaches through
# buffers and inverters alone
proc capture_clock_pins {inst} {
  set pins [dict create]
  set nets [list]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [string match A_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set load_inst [$load getInst]
      set master [[$load_inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv)_} $master]} {
        foreach term [$load_inst getITerms] {
          if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
            lappend nets [$term getNet]
          }
        }
      } elseif {[$load_inst findITerm CLK] ne "NULL"} {
        dict set pins [$load_inst getName]/CLK 1
      }
    }
  }
  return [dict keys $pins]
}

proc mean_arrival {pin_names} {
  set total 0.0
  foreach pin_name $pin_names {
    set total [expr {$total + [clock_arrival $pin_name]}]
  }
  return [expr {$total / [llength $pin_names]}]
}

# ============================================================================
# Lead
# ============================================================================

# Worst setup slack of the paths that a macro launches and of those that it
# captures, at the slow corner
proc read_slack {name} {
  set path_end [find_timing_paths -from [get_cells $name] -path_delay max -corner $::clock_lead_corner]
  return [expr {$path_end eq "" ? 1e9 : [get_property $path_end slack]}]
}

proc input_slack {name} {
  set path_end [find_timing_paths -to [get_cells $name] -path_delay max -corner $::clock_lead_corner]
  return [expr {$path_end eq "" ? 1e9 : [get_property $path_end slack]}]
}

set register_mean [mean_clock_arrival core_clk $clock_lead_corner]
set lead_master   [[ord::get_db] findMaster [lindex $clock_lead_buffers end]]

# The skew over all sinks counts the macros too, so no macro is clocked
# earlier than the latest register less the skew bound. Arrivals here carry
# the late derate, and so does the bound.
set register_latest 0.0
foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
  set register_latest [expr {max($register_latest, [clock_arrival [get_full_name $pin]])}]
}
set lead_floor [expr {$register_latest - $macro_skew_bound * $clock_late_derate}]

set lead_report [open $report_dir/4_cts.lead.rpt w]
puts $lead_report [format "registers' mean arrival %.3f ns, latest %.3f ns, macros no earlier than %.3f ns" \
  $register_mean $register_latest $lead_floor]
puts $lead_report [format "read target %.3f ns, input reserve %.3f ns, %s corner, late derate" \
  $macro_read_target $macro_input_reserve $clock_lead_corner]
puts $lead_report [format "%-52s %8s %8s %8s %8s %8s %8s %8s  %s" macro capture before after lead "on mean" \
  read input net]

set column_macros [list]
foreach inst [$lead_block getInsts] {
  if {[[$inst getMaster] getName] eq $column_macro} {
    lappend column_macros $inst
  }
}

set index 0
foreach inst $column_macros {
  set name      [$inst getName]
  set clock_pin [$inst findITerm A_CLK]
  set leaf      [$clock_pin getNet]
  set before    [clock_arrival $name/A_CLK]

  set capture_pins [capture_clock_pins $inst]
  if {![llength $capture_pins]} {
    error "$name reaches no capture register"
  }
  set capture_mean [mean_arrival $capture_pins]

  # The buffer stands beside the driver of the net that feeds it, so that
  # the tree above sees one more input pin and no long wire, and the buffer
  # drives the wire to the macro
  set buffer [odb::dbInst_create $lead_block $lead_master clock_lead_$index]
  $buffer setPlacementStatus PLACED
  set lead_net [odb::dbNet_create $lead_block clock_lead_net_$index]
  $lead_net setSigType CLOCK
  [$buffer findITerm X] connect $lead_net
  $clock_pin disconnect
  $clock_pin connect $lead_net

  # Each ancestor in turn, from the leaf's parent up, and on each the buffer
  # sizes from the slowest, until the read paths meet their target. A choice
  # that leaves the inputs under their reserve or the pin under the skew
  # floor is passed over, and an ancestor on which even the slowest buffer
  # is too early ends the search.
  set best ""
  set best_slack ""
  foreach ancestor [ancestor_nets $leaf] {
    if {[load_count $ancestor] >= $clock_fanout_limit} {
      continue
    }
    $buffer setLocation {*}[[[driver_of $ancestor] getInst] getLocation]
    [$buffer findITerm A] connect $ancestor
    set usable 0
    foreach size $clock_lead_buffers {
      $buffer swapMaster [[ord::get_db] findMaster $size]
      estimate_parasitics -placement
      set read    [read_slack $name]
      set input   [input_slack $name]
      set arrival [clock_arrival $name/A_CLK]
      if {$input < $macro_input_reserve || $arrival < $lead_floor} {
        continue
      }
      set usable 1
      if {$best eq "" || $read > $best_slack} {
        set best [list $ancestor $size]
        set best_slack $read
      }
      if {$read >= $macro_read_target} {
        break
      }
    }
    [$buffer findITerm A] disconnect
    if {!$usable || $best_slack >= $macro_read_target} {
      break
    }
  }

  # A macro that no ancestor can lead stays on its leaf, and the report
  # names its leaf instead
  if {$best eq ""} {
    $clock_pin disconnect
    $clock_pin connect $leaf
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $lead_net
    estimate_parasitics -placement
    set after [clock_arrival $name/A_CLK]
    puts $lead_report [format "%-52s %8.3f %8.3f %8.3f %8.3f %8.3f %+8.3f %+8.3f  %s (no lead)" $name $capture_mean \
      $before $after [expr {$capture_mean - $after}] [expr {$register_mean - $after}] [read_slack $name] \
      [input_slack $name] [$leaf getName]]
    continue
  }
  lassign $best best_net best_size
  $buffer setLocation {*}[[[driver_of $best_net] getInst] getLocation]
  $buffer swapMaster [[ord::get_db] findMaster $best_size]
  [$buffer findITerm A] connect $best_net

  # A leaf left without loads goes, with its buffer
  if {[load_count $leaf] == 0} {
    set leaf_driver [driver_of $leaf]
    set leaf_buffer [$leaf_driver getInst]
    odb::dbInst_destroy $leaf_buffer
    odb::dbNet_destroy $leaf
  }

  estimate_parasitics -placement
  set after [clock_arrival $name/A_CLK]
  puts $lead_report [format "%-52s %8.3f %8.3f %8.3f %8.3f %8.3f %+8.3f %+8.3f  %s" $name $capture_mean $before \
    $after [expr {$capture_mean - $after}] [expr {$register_mean - $after}] [read_slack $name] \
    [input_slack $name] "[$best_net getName] $best_size"]
  incr index
}
close $lead_report
puts [exec cat $report_dir/4_cts.lead.rpt]
