# ============================================================================
# settings_revf.tcl : revision F settings over revision D's
# ============================================================================

# F takes D's die, macro array, pins, fences, reset tree and spares
source [file join [file dirname [file normalize [info script]]] settings_revd.tcl]

# ============================================================================
# Clock tree
# ============================================================================

# Lead of each column macro's clock pin on its capture registers' mean
# arrival at the slow corner. D's read path kept +0.525 ns at 8.1169 ns with
# the macro clocked 0.197 ns after its capture register, so at 7.4404 ns it
# misses by about 0.15 ns. A lead of 0.35 ns gives it about 0.55 ns back,
# and the macros' inputs pay for it: on D's layout at 7.4404 ns the address
# keeps 2.5 ns, the write data 3.4 ns and the enables 1.3 ns.
set column_macro_lead    0.35
set clock_lead_corner    slow
set clock_lead_buffer    sg13g2_buf_8
set clock_fanout_limit   8

# ============================================================================
# Flow steps
# ============================================================================

set level_steps {
  global_placement  revd_place_global.tcl
  clock_tree        revf_clock_lead.tcl
  routed_repair     revd_shift_hold.tcl
}

# ============================================================================
# Pins
# ============================================================================

# Every signal pin stands where revision D's released layout has it
set pin_table            revf/revd_pins.txt
