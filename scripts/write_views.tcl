# ============================================================================
# write_views.tcl : abstract, netlist and typical parasitics for hand-off
# ============================================================================
# Environment: IN_DB (final database), OUT_DIR

set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
set out $env(OUT_DIR)

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $platform/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
read_db $env(IN_DB)

# Abstract and netlist
write_abstract_lef -bloat_occupied_layers $out/pbex.lef
write_verilog $out/pbex.v

# Typical parasitics
# The platform has one set of extraction rules, the nominal one, which
# sign-off also extracts with. Its result is the typical SPEF, and
# scale_spef.py makes the slow and fast ones from it.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/pbex_typ.spef
