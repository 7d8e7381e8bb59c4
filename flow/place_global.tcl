# ============================================================================
# place_global.tcl : global placement and scan stitching
# ============================================================================

source [file join [file dirname [file normalize [info script]]] common.tcl]

load_checkpoint

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Global placement
# ============================================================================

global_placement -timing_driven -routability_driven -density $place_density \
  -pad_left $place_pad_left -pad_right $place_pad_right

# ============================================================================
# Scan chains
# ============================================================================

source $flow_dir/scan_stitch.tcl

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -placement
report_stage_timing 3_1_gpl

save_checkpoint
