# ============================================================================
# write_views.tcl : abstract, netlist, parasitics and constraints for hand-off
# ============================================================================
# Environment: IN_DB (final database), OUT_DIR, SDC_FUNC, SDC_SHIFT

set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
set out $env(OUT_DIR)

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $platform/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
read_db $env(IN_DB)

# Abstract and netlist
write_abstract_lef -bloat_occupied_layers $out/pbex.lef
write_verilog $out/pbex.v

# Parasitics
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/pbex.spef

# Constraints of each mode, with the port budgets taken against the built tree
set ::clock_tree_built 1
read_spef $out/pbex.spef
read_sdc -mode func  $env(SDC_FUNC)
read_sdc -mode shift $env(SDC_SHIFT)
write_sdc -mode func  $out/pbex_func.sdc
write_sdc -mode shift $out/pbex_shift.sdc
