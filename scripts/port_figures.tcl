# ============================================================================
# port_figures.tcl : port timing of the block as a model or flat
# ============================================================================
# Environment: SIDE (model or flat), CORNER, VIEWS, WORK, OUTPUTS, INPUTS,
# OUT, and for flat: LAYOUT (DEF), SPEF, PINS (clock pins to report)

set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
set side $env(SIDE)
set corner $env(CORNER)
set work $env(WORK)
set cells [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set srams [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]

read_lef $platform/lef/sg13g2_tech.lef
if {$side eq "model"} {
  read_lef $env(VIEWS)/pbex.lef
  read_liberty $env(VIEWS)/pbex_$corner.lib
  read_verilog $work/pbex_stub.v
  link_design pbex_stub
} else {
  read_lef $platform/lef/sg13g2_stdcell.lef
  read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
  read_lef $platform/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
  read_liberty $platform/lib/sg13g2_stdcell_$cells.lib
  read_liberty $platform/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_$srams.lib
  read_liberty $platform/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_$srams.lib
  read_def $env(LAYOUT)
  read_spef $env(SPEF)
}
read_sdc $work/figures_$side.sdc

# Worst setup and hold slack of each port, timed alone against its clock
proc path_end {port side} {
  set end [find_timing_paths -from [get_ports -quiet $port] -path_delay $side]
  if {$end eq ""} {
    set end [find_timing_paths -to [get_ports -quiet $port] -path_delay $side]
  }
  if {$end eq ""} {
    error "no timed path through port $port"
  }
  return $end
}

proc measure {out case} {
  foreach port [concat $::env(OUTPUTS) $::env(INPUTS)] {
    foreach side {max min} {
      puts $out [list $case $port $side [get_property [path_end $port $side] slack]]
    }
  }
}

set out [open $env(OUT) w]
measure $out undriven

# The model as a chip times it, with the derates of the constraints
if {$side eq "model"} {
  read_sdc $work/figures_derates.sdc
  measure $out derated
}

# Flat: again with the port drivers of the sign-off constraints, and the
# arrival at the clock pins that the budgets count from
if {$side eq "flat"} {
  read_sdc $work/figures_drivers.sdc
  measure $out driven
  foreach name $env(PINS) {
    set pin [get_pins $name]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    puts $out [list latency $name [expr {($early + $late) / 2}]]
  }
}
close $out
