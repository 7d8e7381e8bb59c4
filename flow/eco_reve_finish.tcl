# ============================================================================
# eco_reve_finish.tcl : revision E database, checks and final timing
# ============================================================================

source [file join [file dirname [file normalize [info script]]] common.tcl]
source $flow_dir/settings_reve.tcl
source $flow_dir/reve_procs.tcl

read_kit_libraries
read_kit_lefs
read_def $::env(IN_DEF)
read_sdc $sdc_func
set_kit_parasitics
set_kit_via_resistance
router_hook parasitics

set block [ord::get_db_block]
set final_dir [file dirname $::env(OUT_DB)]
file mkdir $final_dir

# ============================================================================
# Checks
# ============================================================================

check_placement -verbose
set antennas [check_antennas -report_file $report_dir/eco_final.antenna.rpt]
if {$antennas > 0} {
  error "$antennas nets break the antenna rules after the ECO"
}

# Layers of the touched nets' new wires, against D's in the first step
set file [open $::env(NETS)]
set touched [split [string trim [read $file]] \n]
close $file
set file [open $report_dir/eco_layers_after.txt w]
foreach name $touched {
  puts $file [format "%-24s %s" $name [reve_wire_layers [$block findNet $name]]]
}
close $file

# ============================================================================
# Database, DEF, netlist and chains
# ============================================================================

write_db $::env(OUT_DB)
write_def $final_dir/pbex.def
write_verilog -remove_cells $fill_cells $final_dir/pbex.v
file copy -force $::env(SCAN_ORDER) $final_dir/scan_chains.txt

# ============================================================================
# Timing on extracted wires
# ============================================================================

annotate_extracted eco_final
read_sdc $sdc_func

set file [open $report_dir/eco_final.timing.rpt w]
puts $file [format "setup %+.3f ns slow, %+.3f ns fast; hold %+.3f ns slow, %+.3f ns fast" \
  [worst_slack -max -corner slow] [worst_slack -max -corner fast] \
  [worst_slack -min -corner slow] [worst_slack -min -corner fast]]
close $file
foreach port {eq_valid eq_frame_start eq_symbol_start} {
  report_checks -from [get_ports $port] -to [get_ports $reve_ready_port] -path_delay max -corner slow \
    -fields {cap slew} -digits 3 >> $report_dir/eco_final.timing.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_dir/eco_final.timing.rpt
puts [exec head -1 $report_dir/eco_final.timing.rpt]
