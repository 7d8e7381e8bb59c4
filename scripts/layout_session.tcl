# ============================================================================
# layout_session.tcl : layout, corners and parasitics for the checks
# ============================================================================

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/settings.tcl

set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/pbex"}]

# A check that cannot run still ends on one FAIL line
proc give_up {check message} {
  puts "$check: FAIL, cannot run: $message"
  exit 2
}

proc env_or {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

# A target of a level's own, from the [vars] table of its sign-off
# configuration
proc level_target {check level name} {
  set path $::root/signoff/$level.toml
  if {![file exists $path]} {
    give_up $check "no configuration $path"
  }
  set file [open $path]
  set text [read $file]
  close $file
  if {![regexp -line "^$name\\s*=\\s*\"(\[^\"\]+)\"" $text -> value]} {
    give_up $check "no $name in $path"
  }
  return $value
}

# ============================================================================
# Layout
# ============================================================================

# A database of the open tool's own (IN_DB) or a DEF (DEF)
proc read_layout {check default} {
  set layout [env_or IN_DB [env_or DEF $default]]
  if {![file exists $layout]} {
    give_up $check "no layout at $layout"
  }
  if {[file extension $layout] eq ".odb"} {
    read_db $layout
  } else {
    read_lef $::tech_lef
    read_lef $::cell_lef
    foreach lef $::macro_lefs {
      read_lef $lef
    }
    read_def $layout
  }
  puts "layout: $layout"
  return $layout
}

# ============================================================================
# Corners
# ============================================================================

proc corner_libraries {check corner} {
  switch -- $corner {
    slow    { return [concat $::slow_libs $::slow_macro_libs] }
    fast    { return [concat $::fast_libs $::fast_macro_libs] }
    default { give_up $check "no corner '$corner' (slow or fast)" }
  }
}

# One corner is read plainly, several as named corners
proc read_corners {check corners} {
  if {[llength $corners] == 1} {
    foreach lib [corner_libraries $check $corners] {
      read_liberty $lib
    }
    return
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [corner_libraries $check $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

proc read_constraints {check} {
  set sdc [env_or SDC [env_or SDC_FUNC $::root/constraints/pbex_func.sdc]]
  if {![file exists $sdc]} {
    give_up $check "no constraints at $sdc"
  }
  read_sdc $sdc
  puts "constraints: $sdc"
}

# ============================================================================
# Parasitics
# ============================================================================

# SPEF if given, else placement estimates. A routed layout needs its SPEF,
# since the open tool's extraction of a DEF read back gave the clock nets
# almost no wire capacitance and the core tree 0.4 ns too early.
proc read_parasitics {check} {
  source $::rc_script
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  if {[info exists ::env(SPEF)]} {
    if {![file exists $::env(SPEF)]} {
      give_up $check "no parasitics at $::env(SPEF)"
    }
    read_spef $::env(SPEF)
    return "SPEF $::env(SPEF)"
  }
  if {[layout_routed]} {
    give_up $check "the layout is routed, so SPEF must name its parasitics (views/pbex_slow.spef)"
  }
  estimate_parasitics -placement
  return "estimated from placement"
}

proc layout_routed {} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      return 1
    }
  }
  return 0
}

# ============================================================================
# Cell classes
# ============================================================================

# Fill, decap and tap cells count as none of the design's cells
proc physical_only {master} {
  return [expr {[$master isFiller] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP_PRE ENDCAP_POST}
                || [string match -nocase *decap* [$master getName]]
                || [string match -nocase *fill* [$master getName]]}]
}

proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
