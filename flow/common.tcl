# ============================================================================
# common.tcl : kit, corners and checkpoints for every stage
# ============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl

# A level built again from RTL reads its own settings over revision A's
if {[info exists ::env(LEVEL_SETTINGS)] && $::env(LEVEL_SETTINGS) ne ""} {
  source $::env(LEVEL_SETTINGS)
}

set build       $::env(BUILD)
set sdc_func    $::env(SDC_FUNC)
set threads     [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set report_dir  $build/reports
file mkdir $report_dir

set_thread_count $threads

# ============================================================================
# Kit
# ============================================================================

proc read_kit_lefs {} {
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach lef $::macro_lefs {
    read_lef $lef
  }
}

# The macros give the read data pins' limit of 64 fF in farads, in a library
# of picofarads, so it reads as zero and repair either buffers every read
# net or stops. A run-time copy gives the limit in picofarads.
proc macro_liberty {lib} {
  file mkdir $::build/kit
  set copy $::build/kit/[file tail $lib]
  set file [open $lib]
  set text [read $file]
  close $file
  set fixes [list]
  foreach {match value} [regexp -all -inline {max_capacitance\s*:\s*"([0-9.]+e-1[0-9])"} $text] {
    lappend fixes $match "max_capacitance : [expr {$value * 1e12}]"
  }
  set file [open $copy w]
  puts -nonewline $file [string map $fixes $text]
  close $file
  return $copy
}

proc read_kit_libraries {} {
  define_corners slow fast
  foreach lib $::slow_libs {
    read_liberty -corner slow $lib
  }
  foreach lib $::slow_macro_libs {
    read_liberty -corner slow [macro_liberty $lib]
  }
  foreach lib $::fast_libs {
    read_liberty -corner fast $lib
  }
  foreach lib $::fast_macro_libs {
    read_liberty -corner fast [macro_liberty $lib]
  }
}

# Wire values per layer and the layers that signals and clocks may use
proc set_kit_parasitics {} {
  source $::rc_script
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# Via resistance as sign-off extracts it, in the resistance unit of the
# libraries (kilohms)
proc set_kit_via_resistance {} {
  foreach {layer ohms} $::via_resistance {
    set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
  }
}

# ============================================================================
# Extracted parasitics
# ============================================================================

# Sign-off extracts once and reads the wires with 12% more capacitance at the
# slow corner and 12% less at the fast one. Read as one set at both corners,
# the extraction put hold at the column SRAMs' data inputs about 30 ps above
# sign-off's, so each corner gets its own scaled copy here.
set extraction_scale {slow 1.12 fast 0.88}

proc annotate_extracted {stage} {
  set folder $::build/parasitics
  file mkdir $folder
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $folder/$stage.spef

  foreach {corner scale} $::extraction_scale {
    set source [open $folder/$stage.spef]
    set copy [open $folder/${stage}_$corner.spef w]
    while {[gets $source line] >= 0} {
      if {[string match {\*C_UNIT *} $line]} {
        lassign $line keyword value unit
        puts $copy "*C_UNIT [expr {$value * $scale}] $unit"
        break
      }
      puts $copy $line
    }
    if {[eof $source]} {
      error "no C_UNIT line in $folder/$stage.spef"
    }
    fcopy $source $copy
    close $source
    close $copy
    read_spef -corner $corner $folder/${stage}_$corner.spef
  }
}

# ============================================================================
# Checkpoints
# ============================================================================

proc load_checkpoint {} {
  read_kit_libraries
  read_db $::env(IN_DB)
  read_sdc $::sdc_func
  set_kit_parasitics
  set_dont_use $::dont_use_cells
}

proc save_checkpoint {} {
  write_db $::env(OUT_DB)
}

# Standard cells without fill and decap, and macros, in um2
proc design_areas {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {![$master isFiller] && ![string match *decap* [$master getName]]} {
      set cells [expr {$cells + $area}]
    }
  }
  return [list $cells $macros]
}

# Setup at the slow corner, into the stage's reports
proc report_stage_timing {stage} {
  set file $::report_dir/$stage.timing.rpt
  report_worst_slack -max -digits 3 > $file
  report_tns -digits 3 >> $file
  report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
}

# ============================================================================
# Steps of a level's own
# ============================================================================

# A level's settings may name scripts for a point of the flow, which then
# run there in order at the global level
proc level_step {point} {
  if {[info exists ::level_steps] && [dict exists $::level_steps $point]} {
    foreach script [dict get $::level_steps $point] {
      uplevel #0 [list source [file join $::flow_dir $script]]
    }
  }
}

# ============================================================================
# Options of the router's own
# ============================================================================

# Options and commands beyond OpenROAD's, kept with the tools
set router_options [dict create]
set router_hooks [file join [file dirname $flow_dir] tools pnr_hooks.tcl]
if {[file exists $router_hooks]} {
  source $router_hooks
}

# Options by command, or by step where one command serves several steps
proc router_options {key} {
  if {[dict exists $::router_options $key]} {
    return [dict get $::router_options $key]
  }
  return ""
}

# Commands of the router's own that follow a step, where the hooks give some
proc router_hook {step} {
  if {[info procs ::${step}_hook] ne ""} {
    ::${step}_hook
  }
}
