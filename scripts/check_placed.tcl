# ============================================================================
# check_placed.tcl : constraints, macros and supplies of a placed design
# ============================================================================
# Environment: IN_DB (placed database), SDC_FUNC (functional constraints)

set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $platform/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
read_db $env(IN_DB)

set faults {}

# ============================================================================
# Constraints that match nothing
# ============================================================================

# Each query of the SDC goes through a wrapper that notes an empty answer,
# since the timer only warns and then drops the constraint.
set empty_queries {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins} {
  rename ::$query ::checked_$query
  proc ::$query {args} [string map [list QUERY $query] {
    set found [::checked_QUERY {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      lappend ::empty_queries "QUERY $args"
    }
    return $found
  }]
}

read_sdc $env(SDC_FUNC)

foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins} {
  rename ::$query {}
  rename ::checked_$query ::$query
}

foreach query $empty_queries {
  lappend faults "constraint matches nothing: $query"
}

# ============================================================================
# Unconstrained endpoints
# ============================================================================

if {![check_setup -verbose -no_clock -multiple_clock -generated_clocks -loops]} {
  lappend faults "clocks or loops are incomplete (see the list above)"
}

# The timer also lists endpoints whose hold check is cut on purpose (the scan
# and reset ports have a setup bound and no hold), so a listed endpoint only
# counts when it has no setup requirement either.
with_output_to_variable listing { check_setup -verbose -unconstrained_endpoints }
foreach line [split $listing "\n"] {
  if {![regexp {^  (\S+)$} $line -> name]} {
    continue
  }
  set endpoint [get_pins -quiet $name]
  if {![llength $endpoint]} {
    set endpoint [get_ports -quiet $name]
  }
  if {[get_property $endpoint slack_max] eq "INF"} {
    lappend faults "endpoint $name is unconstrained"
  }
}

# ============================================================================
# Macros
# ============================================================================

set block [ord::get_db_block]
set core  [$block getCoreArea]
set grid  [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend faults "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend faults "macro $name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 R180 MX MY}} {
    lappend faults "macro $name has orientation [$inst getOrient]"
  }
}

for {set i 0} {$i < [llength $macros]} {incr i} {
  set one [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set other [[lindex $macros $j] getBBox]
    if {[$one xMin] < [$other xMax] && [$other xMin] < [$one xMax] &&
        [$one yMin] < [$other yMax] && [$other yMin] < [$one yMax]} {
      lappend faults "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}

# ============================================================================
# Supplies
# ============================================================================

# Every supply pin of every instance sits on a supply net
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
      lappend faults "supply pin [$inst getName]/[[$term getMTerm] getName] is unconnected"
    }
  }
}

# The grid joins every macro supply pin; cells are joined once they are legal
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    if {[catch {check_power_grid -net [$net getName] -floorplanning} message]} {
      lappend faults "supply net [$net getName] is not connected ($message)"
    }
  }
}

# ============================================================================
# Verdict
# ============================================================================

foreach fault $faults {
  puts "FAULT: $fault"
}
if {[llength $faults]} {
  puts "check_placed: [llength $faults] faults in $env(IN_DB)"
  exit 1
}
puts "check_placed: $env(IN_DB) passes"
