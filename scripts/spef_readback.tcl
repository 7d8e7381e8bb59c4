# ============================================================================
# spef_readback.tcl : hand-off parasitics on the hand-off netlist
# ============================================================================
# Environment: VIEWS, CORNER, WORK

set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
set views $env(VIEWS)
set corner $env(CORNER)
set cells [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set srams [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]

read_liberty $platform/lib/sg13g2_stdcell_$cells.lib
read_liberty $platform/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_$srams.lib
read_liberty $platform/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_$srams.lib
read_verilog $views/pbex.v
link_design pbex

puts "readback: reading $views/pbex_$corner.spef"
read_spef $views/pbex_$corner.spef
puts "readback: read"

# Unannotated drivers with a load. Open outputs (Q_N, unused SRAM read
# bits) sit on nets of one pin, which have no wire to extract.
with_output_to_variable report { report_parasitic_annotation -report_unannotated }
set out [open $env(WORK)/pbex_$corner.unannotated w]
foreach line [split $report \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    puts $out $name
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    puts $out $name
  }
}
close $out
