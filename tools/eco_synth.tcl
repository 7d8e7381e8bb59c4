# ============================================================================
# eco_synth.tcl : synthesis of an ECO's added logic
# ============================================================================
# Run as: gatesyn tools/eco_synth.tcl TOP VERILOG NETLIST
# The logic has no register, so it is built for area from the slow corner

lassign $argv top source netlist
set platform $env(FLOW_HOME)/platforms/ihp-sg13g2

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef

# As in the block's synthesis
set_dont_use -quiet {sg13g2_IOPad* sg13g2_sdf* sg13g2_dlygate* sg13g2_lgcp_* sg13g2_ebufn_* sg13g2_einvn_*}
set_thread_count 4
set_design_rules -same_polarity

read_rtl -top $top $source
link_design $top
synthesize -goal area

report_cell_usage
write_netlist $netlist
