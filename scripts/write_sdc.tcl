# ============================================================================
# write_sdc.tcl : hand-off constraints of one mode
# ============================================================================
# Environment: IN_DB (final database), OUT_DIR, MODE (func or shift),
# SDC_FUNC, SDC_SHIFT, CLOCKS (clock list of this session)

set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
set mode $env(MODE)

# A level built from RTL (revision D) brings its limits with its settings
if {[info exists env(LEVEL_SETTINGS)] && $env(LEVEL_SETTINGS) ne ""} {
  source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]
  source $env(LEVEL_SETTINGS)
}

# Every corner is loaded, so that the reference pin of each clock's port
# budgets is the register nearest the mean arrival at all three
define_corners slow typ fast
foreach {corner cells srams} {
  slow  slow_1p08V_125C  slow_1p08V_125C
  typ   typ_1p20V_25C    typ_1p20V_25C
  fast  fast_1p32V_m40C  fast_1p32V_m55C
} {
  read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$cells.lib
  read_liberty -corner $corner $platform/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_$srams.lib
  read_liberty -corner $corner $platform/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_$srams.lib
}
read_db $env(IN_DB)
foreach corner {slow typ fast} {
  read_spef -corner $corner $env(OUT_DIR)/pbex_$corner.spef
}

# One mode a session. Read with -mode, a mode has no scene of its own, and
# its budgets would count from a tree that is never timed.
set ::clock_tree_built 1
read_sdc $env([string toupper SDC_$mode])

# With several corners loaded, write_sdc names the slow library in every
# set_driving_cell. The name is taken out, so that the file reads at any
# corner.
set path $env(OUT_DIR)/pbex_$mode.sdc
write_sdc $path
set file [open $path]
set text [read $file]
close $file
regsub -all -line {^set_driving_cell -library \S+ } $text {set_driving_cell } text
set file [open $path w]
puts -nonewline $file $text
close $file

source [file join [file dirname [file normalize [info script]]] sdc_facts.tcl]
write_clock_facts $env(CLOCKS)
