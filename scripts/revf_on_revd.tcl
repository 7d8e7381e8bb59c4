# ============================================================================
# revf_on_revd.tcl : revision D's routed layout timed by path class
# ============================================================================

source [file join [file dirname [file normalize [info script]]] layout_session.tcl]
source $root/flow/settings_revd.tcl
set ::clock_tree_built 1

set check "revf_on_revd"

# One corner a session, with the parasitics extracted at that corner. The
# periods come from CORE_PERIOD and AXI_PERIOD, which the constraints read.
set corner [env_or CORNER slow]
foreach name {DEF SPEF} {
  if {![info exists ::env($name)]} {
    give_up $check "$name is not set"
  }
}
read_corners $check $corner
read_layout $check $::env(DEF)
puts "parasitics: [read_parasitics $check]"
read_constraints $check

set reports [env_or REPORTS build/revf_on_revd]
file mkdir $reports
set core_period [get_property [get_clocks core_clk] period]
set axi_period  [get_property [get_clocks axi_clk] period]
puts [format "periods: core_clk %.4f ns, axi_clk %.4f ns" $core_period $axi_period]

# ============================================================================
# Objects by query
# ============================================================================

set column_macros [get_cells -filter "ref_name == $column_macro" *]
set table_macros  [get_cells -filter "ref_name == $table_macro" *]
if {[llength $column_macros] != 8 || [llength $table_macros] != 1} {
  give_up $check "expected 8 column macros and 1 burst table, found [llength $column_macros] and [llength $table_macros]"
}
set column_names [lmap cell $column_macros {get_full_name $cell}]
set table_names  [lmap cell $table_macros {get_full_name $cell}]

set eq_inputs   [get_ports -filter "direction == input" eq_*]
set eq_output   [get_ports eq_ready]
set axi_valids  [get_ports {s_axi_awvalid s_axi_wvalid s_axi_arvalid}]
set axi_readies [get_ports {s_axi_awready s_axi_wready s_axi_arready}]

proc pin_name {pin} {
  return [lindex [split [get_full_name $pin] /] end]
}

proc instance_name {pin} {
  if {[$pin is_top_level_port]} {
    return ""
  }
  return [get_full_name [get_cells -of_objects $pin]]
}

proc clock_name {clock} {
  return [expr {$clock in {"" NULL} ? "" : [get_name $clock]}]
}

# SRAM inputs by kind: address, write data, and the enables and other
# controls
proc macro_input_kind {pin} {
  switch -glob -- [pin_name $pin] {
    A_ADDR* { return address }
    A_DIN*  { return data }
    default { return control }
  }
}

# ============================================================================
# Classes
# ============================================================================

# Each endpoint's worst path, setup and hold apart, goes to the first class
# whose rule it meets. The port-to-port classes are also queried from their
# inputs, so that an endpoint whose worst path starts at a register still
# shows there.
set classes {
  column_read      "column SRAM read into capture"
  table_read       "burst table read"
  sram_address     "SRAM inputs, address"
  sram_data        "SRAM inputs, write data"
  sram_control     "SRAM inputs, enables"
  eq_ready         "eq_ inputs to eq_ready"
  axi_ready        "AXI valids to readies"
  axi_other        "other AXI paths"
  demapper         "demappers"
  sequencer_step   "sequencer, register to register"
  ports_llr        "LLR stream ports"
  ports_map        "map byte ports"
  ports_eq         "eq_ ports, other paths"
  ports_other      "scan and reset ports"
  reset            "reset recovery and removal"
}

proc classify {path_end} {
  set start [get_property $path_end startpoint]
  set end   [get_property $path_end endpoint]
  set start_cell [instance_name $start]
  set end_cell   [instance_name $end]
  set start_port [expr {[$start is_top_level_port] ? [get_full_name $start] : ""}]
  set end_port   [expr {[$end is_top_level_port] ? [get_full_name $end] : ""}]
  set clocks [list [clock_name [get_property $path_end startpoint_clock]] \
                   [clock_name [get_property $path_end endpoint_clock]]]

  if {[$path_end check_role] in {recovery removal}} {
    return reset
  }
  if {$start_cell in $::column_names} {
    return column_read
  }
  if {$start_cell in $::table_names} {
    return table_read
  }
  if {$end_cell in [concat $::column_names $::table_names]} {
    return sram_[macro_input_kind $end]
  }
  if {[string match eq_* $start_port] && $end_port eq "eq_ready"} {
    return eq_ready
  }
  if {[string match s_axi_*valid $start_port] && [string match s_axi_*ready $end_port]} {
    return axi_ready
  }
  if {[string match s_axi_* $start_port] || [string match s_axi_* $end_port] || "axi_clk" in $clocks} {
    return axi_other
  }
  if {[regexp {^g_lane\[\d+\]\.u_soft_demapper\.} $end_cell]} {
    return demapper
  }
  if {[string match u_slot_sequencer.* $start_cell] && [string match u_slot_sequencer.* $end_cell]} {
    return sequencer_step
  }
  foreach port [list $start_port $end_port] {
    if {[regexp {^(llr|map|eq)_} $port -> interface]} {
      return ports_$interface
    }
  }
  if {$start_port ne "" || $end_port ne ""} {
    return ports_other
  }
  if {[regexp {^((?:g_lane\[\d+\]\.)?u_[A-Za-z0-9_]+)} $end_cell -> unit]} {
    return "unit $unit"
  }
  if {[string match spare_* $end_cell]} {
    return "unit spares"
  }
  return "unit top level"
}

# A path as plain values, since the timer frees its path ends at the next
# query: slack, check, launching cell or port, endpoint, and the clock
# arrival at the capturing pin
proc path_record {path_end} {
  set start [get_property $path_end startpoint]
  set from [expr {[$start is_top_level_port] ? [get_full_name $start] : [instance_name $start]}]
  return [dict create slack [get_property $path_end slack] delay [$path_end min_max] from $from \
    to [get_full_name [get_property $path_end endpoint]] capture [sta::time_sta_ui [$path_end target_clk_delay]]]
}

proc signed {value} {
  if {$value eq ""} {
    return "none"
  }
  return [format %+.3f $value]
}

# Worst path and endpoints of each class and side
proc tally {class side path} {
  set slack [dict get $path slack]
  set end [dict get $path to]
  dict set ::endpoints $class $side $end 1
  if {$slack < 0 && (![dict exists $::failing $class $side $end] || $slack < [dict get $::failing $class $side $end])} {
    dict set ::failing $class $side $end $slack
  }
  if {![dict exists $::worst $class $side] || $slack < [dict get $::worst $class $side slack]} {
    dict set ::worst $class $side $path
  }
}

set endpoints [dict create]
set failing   [dict create]
set worst     [dict create]

# ============================================================================
# Endpoints
# ============================================================================

# SRAM inputs are also kept by macro and kind, and column reads by macro
set all_ends [find_timing_paths -path_delay min_max -group_path_count 1000000 -endpoint_path_count 1]
puts "endpoint paths: [llength $all_ends]"
set macro_inputs [dict create]
set read_worst   [dict create]
set read_failing [dict create]
foreach path_end $all_ends {
  set side [expr {[$path_end min_max] eq "max" ? "setup" : "hold"}]
  set class [classify $path_end]
  set path [path_record $path_end]
  tally $class $side $path
  set slack [dict get $path slack]
  if {[string match sram_* $class]} {
    set end [get_property $path_end endpoint]
    set key [list [instance_name $end] [macro_input_kind $end] $side]
    if {![dict exists $macro_inputs $key] || $slack < [dict get $macro_inputs $key]} {
      dict set macro_inputs $key $slack
    }
  }
  if {$class eq "column_read"} {
    set key [list [dict get $path from] $side]
    if {$slack < 0} {
      dict incr read_failing $key
    }
    if {![dict exists $read_worst $key] || $slack < [dict get $read_worst $key slack]} {
      dict set read_worst $key $path
    }
  }
}

# Port to port, from every input of the interface
foreach {class inputs outputs} [list eq_ready $eq_inputs $eq_output axi_ready $axi_valids $axi_readies] {
  foreach {side delay} {setup max hold min} {
    foreach path_end [find_timing_paths -from $inputs -to $outputs -path_delay $delay \
                        -group_path_count 1000 -endpoint_path_count 1] {
      tally $class $side [path_record $path_end]
    }
  }
}

# ============================================================================
# Table by class
# ============================================================================

proc figures {class side} {
  if {![dict exists $::worst $class $side]} {
    return [list "none" "" ""]
  }
  set slack [dict get $::worst $class $side slack]
  set count [expr {[dict exists $::failing $class $side] ? [dict size [dict get $::failing $class $side]] : 0}]
  set total [dict size [dict get $::endpoints $class $side]]
  return [list [signed $slack] $count $total]
}

set units [lsort [lsearch -all -inline [dict keys $worst] "unit *"]]
set rows [concat $classes [concat {*}[lmap unit $units {list $unit "other, [lindex $unit 1]"}]]]

set lines [list]
lappend lines [format "%-32s %9s %7s %7s   %9s %7s %7s" "class ($corner)" "setup" "failing" "ends" "hold" "failing" "ends"]
foreach {class label} $rows {
  lappend lines [format "%-32s %9s %7s %7s   %9s %7s %7s" $label {*}[figures $class setup] {*}[figures $class hold]]
}
lappend lines [format "%-32s %+9.3f %7s %7s   %+9.3f" "whole design" [worst_slack -max] "" "" [worst_slack -min]]
lappend lines "An endpoint that fails in two classes counts in both."

# Failing endpoints by register, without the bit index
foreach {class label} $rows {
  foreach side {setup hold} {
    if {![dict exists $failing $class $side]} {
      continue
    }
    set counts [dict create]
    set slacks [dict create]
    dict for {end slack} [dict get $failing $class $side] {
      regsub {(\[\d+\])?(\$[^/]*)?(/[^/]+)?$} $end "" register
      dict incr counts $register
      if {![dict exists $slacks $register] || $slack < [dict get $slacks $register]} {
        dict set slacks $register $slack
      }
    }
    lappend lines ""
    lappend lines "failing $side endpoints, $label"
    foreach register [lsort [dict keys $counts]] {
      lappend lines [format "  %5d  %+.3f  %s" [dict get $counts $register] [dict get $slacks $register] $register]
    }
  }
}

# ============================================================================
# Macros
# ============================================================================

# Column reads, worst path of each macro
lappend lines ""
lappend lines "column SRAM read, worst path of each macro, with the clock at the macro (late for setup, early"
lappend lines "for hold) and at the capture register as the path takes it"
lappend lines [format "%-52s %-5s %8s %8s %8s %8s %8s" "macro" "check" "slack" "failing" "macro" "capture" "macro later"]
foreach macro [lsort $column_names] {
  foreach side {setup hold} {
    if {![dict exists $read_worst [list $macro $side]]} {
      continue
    }
    set path [dict get $read_worst [list $macro $side]]
    set launch [get_property [get_pins $macro/A_CLK] [expr {$side eq "setup" ? "arrival_max_rise" : "arrival_min_rise"}]]
    set capture [dict get $path capture]
    set count [expr {[dict exists $read_failing [list $macro $side]] ? [dict get $read_failing [list $macro $side]] : 0}]
    lappend lines [format "%-52s %-5s %+8.3f %8d %8.3f %8.3f %+8.3f" $macro $side \
      [dict get $path slack] $count $launch $capture [expr {$launch - $capture}]]
  }
}

# SRAM inputs, worst slack by macro and kind, with the macro's clock
lappend lines ""
lappend lines "SRAM inputs, worst slack by macro, with the clock at A_CLK (early / late)"
lappend lines [format "%-52s %-5s %8s %8s %8s %15s" "macro" "check" "address" "data" "control" "clock"]
foreach macro [lsort [concat $column_names $table_names]] {
  set clock_pin [get_pins $macro/A_CLK]
  set early [get_property $clock_pin arrival_min_rise]
  set late  [get_property $clock_pin arrival_max_rise]
  foreach side {setup hold} {
    set slacks [lmap kind {address data control} {
      signed [expr {[dict exists $macro_inputs [list $macro $kind $side]] ? [dict get $macro_inputs [list $macro $kind $side]] : ""}]
    }]
    lappend lines [format "%-52s %-5s %8s %8s %8s %7.3f/%.3f" $macro $side {*}$slacks $early $late]
  }
}

# ============================================================================
# Port to port
# ============================================================================

lappend lines ""
lappend lines "port to port, worst slack from each input"
foreach {inputs outputs} [list $eq_inputs $eq_output $axi_valids $axi_readies] {
  foreach output $outputs {
    foreach input $inputs {
      set slacks [list]
      foreach delay {max min} {
        set path_end [find_timing_paths -from $input -to $output -path_delay $delay]
        lappend slacks [signed [expr {$path_end eq "" ? "" : [get_property $path_end slack]}]]
      }
      if {$slacks ne {none none}} {
        lappend lines [format "  %-16s to %-16s setup %7s  hold %7s" \
          [get_full_name $input] [get_full_name $output] {*}$slacks]
      }
    }
  }
}

# The next-slot registers, which the one-cycle step loads
set step_registers [get_cells u_slot_sequencer.pre_owner*]
set sequencer_cells [get_cells u_slot_sequencer.*]
lappend lines ""
foreach delay {max min} {
  set path_end [find_timing_paths -from $sequencer_cells -to $step_registers -path_delay $delay]
  if {$path_end eq ""} {
    give_up $::check "no path into the pre_owner registers"
  }
  lappend lines [format "sequencer step into %d pre_owner registers, %s: %s at %s" [llength $step_registers] \
    [expr {$delay eq "max" ? "setup" : "hold"}] [signed [get_property $path_end slack]] \
    [get_full_name [get_property $path_end endpoint]]]
}

# ============================================================================
# Mean clock arrivals
# ============================================================================

# Midway between early and late, as the port budgets count, which is the
# arrival without derate
proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + ([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
  }
  return [expr {$total / [llength $pins]}]
}

# The macros have flop models, so the timer lists them among the registers
proc register_clock_pins {clock} {
  set pins [list]
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[instance_name $pin] ni [concat $::column_names $::table_names]} {
      lappend pins $pin
    }
  }
  return $pins
}

set column_clock_pins [lmap macro $column_names {get_pins $macro/A_CLK}]
set table_clock_pins  [lmap macro $table_names {get_pins $macro/A_CLK}]
set core_registers [register_clock_pins core_clk]
set axi_registers  [register_clock_pins axi_clk]
set core_mean [mean_arrival $core_registers]

lappend lines ""
lappend lines "mean clock arrival at $corner, midway between early and late"
foreach {label pins} [list "core_clk registers" $core_registers "core_clk column macros" $column_clock_pins \
                           "core_clk burst table" $table_clock_pins "axi_clk registers" $axi_registers] {
  set mean [mean_arrival $pins]
  lappend lines [format "  %-24s %5d sinks %6.3f ns  %+.3f ns from the core registers" \
    $label [llength $pins] $mean [expr {$mean - $core_mean}]]
}
lappend lines [format "  %-24s %11s %6.3f ns" "core_clk, port budgets" "" [mean_clock_arrival core_clk]]

# ============================================================================
# Reports
# ============================================================================

set name [format "%s_%.4f" $corner $core_period]
set file [open $reports/classes_$name.txt w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]

# Worst path of every class, reported again between its two ends
proc report_worst {path} {
  set from [dict get $path from]
  set from [expr {[llength [get_ports -quiet $from]] ? [get_ports $from] : [get_cells $from]}]
  set to [dict get $path to]
  set to [expr {[llength [get_ports -quiet $to]] ? [get_ports $to] : [get_pins $to]}]
  report_checks -from $from -to $to -path_delay [dict get $path delay] \
    -format full_clock_expanded -fields {cap slew fanout} -digits 3
}

set file [open $reports/paths_$name.rpt w]
foreach {class label} $rows {
  foreach side {setup hold} {
    if {[dict exists $worst $class $side]} {
      puts $file "==== $label, $side"
      with_output_to_variable text [list report_worst [dict get $worst $class $side]]
      puts $file $text
    }
  }
}
close $file
puts "reports: $reports/classes_$name.txt, $reports/paths_$name.rpt"
