# ============================================================================
# sdc_readback.tcl : hand-off constraints in a fresh timing session
# ============================================================================
# Environment: VIEWS, MODE, CORNER, WORK

set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
set views $env(VIEWS)
set mode $env(MODE)
set corner $env(CORNER)
set cells [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set srams [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]

read_liberty $platform/lib/sg13g2_stdcell_$cells.lib
read_liberty $platform/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_$srams.lib
read_liberty $platform/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_$srams.lib
read_verilog $views/pbex.v
link_design pbex

puts "readback: reading $views/pbex_$mode.sdc"
read_sdc $views/pbex_$mode.sdc
puts "readback: read"

# What the session holds, for comparison with the writing session
source [file join [file dirname [file normalize [info script]]] sdc_facts.tcl]
write_clock_facts $env(WORK)/pbex_${mode}_$corner.clocks
write_sdc $env(WORK)/pbex_${mode}_$corner.readback.sdc
