# ============================================================================
# write_liberty.tcl : timing view of the block at one corner
# ============================================================================
# Environment: IN_DB (final database), OUT_DIR, CORNER (slow, typ or fast),
# SDC_FUNC

set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
set corner $env(CORNER)

# A level built from RTL (revision D) brings its limits with its settings
if {[info exists env(LEVEL_SETTINGS)] && $env(LEVEL_SETTINGS) ne ""} {
  source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]
  source $env(LEVEL_SETTINGS)
}
set cells [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set srams [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]

read_liberty $platform/lib/sg13g2_stdcell_$cells.lib
read_liberty $platform/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_$srams.lib
read_liberty $platform/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_$srams.lib
read_db $env(IN_DB)
read_spef $env(OUT_DIR)/pbex_$corner.spef

# The model would count the port drivers into every arc, so they are left out
set ::PORT_DRIVERS 0
set ::clock_tree_built 1
read_sdc $env(SDC_FUNC)

write_timing_model -library_name pbex_$corner $env(OUT_DIR)/pbex_$corner.lib
