# ============================================================================
# synth.tcl : synthesis script of pbex at the slow corner
# ============================================================================
# Run as: gatesyn tools/synth.tcl RTL_FILES..
# Environment: BUILD (output folder), SDC_FUNC (functional constraints)

set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
set out      $env(BUILD)/synth
file mkdir $out

# ============================================================================
# Libraries
# ============================================================================

# The platform's views are the ones that sign-off reads. The first Liberty
# file sets the units, so the cells come before the macros.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $platform/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib

# Without the technology LEF the wire load model of the Liberty is taken
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_lef $platform/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef

# Scan flops are swapped in after the floorplan, and hold cells belong to layout
set_dont_use -quiet {sg13g2_IOPad* sg13g2_sdf* sg13g2_dlygate* sg13g2_lgcp_* sg13g2_ebufn_* sg13g2_einvn_*}

# ============================================================================
# Settings
# ============================================================================

set_thread_count 8

# Registers keep their names and polarity, so that the checks can pair them
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top pbex {*}$argv
link_design pbex

# Clock gates are instantiated by hand and stay, also where always enabled
set clock_gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

read_sdc -read_dir /opt/signoff $env(SDC_FUNC)

# ============================================================================
# Synthesis
# ============================================================================

synthesize -stages $out/stages

report_results                    > $out/results.txt
report_cell_usage                 > $out/cells.txt
report_estimate                   > $out/estimate.txt
report_checks -path_count 10      > $out/paths.txt
write_register_record -stored       $out/registers.tsv
write_netlist                       $out/pbex.v
