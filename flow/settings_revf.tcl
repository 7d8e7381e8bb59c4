# ============================================================================
# settings_revf.tcl : revision F settings over revision D's
# ============================================================================

# F takes D's die, macro array, pins, fences, reset tree and spares
source [file join [file dirname [file normalize [info script]]] settings_revd.tcl]

# ============================================================================
# Clock tree
# ============================================================================

# Each column macro's clock pin is taken ahead of its capture registers until
# its read paths keep their target slack at the slow corner, while its
# address, data and enable inputs keep their reserve. D's read path kept
# +0.525 ns at 8.1169 ns with the macro clocked 0.197 ns after its capture
# register, so at 7.4404 ns it misses by about 0.15 ns and needs a lead of
# about 0.3 ns. On D's layout at 7.4404 ns the inputs keep 2.5 ns (address),
# 3.4 ns (write data) and 1.3 ns (enables).
set macro_read_target    0.30
set macro_input_reserve  0.50

# On extracted wires after routing, each lead buffer is sized again for
# this read slack (revf_read_repair.tcl). The skew bound there leaves 0.05 ns
# of the limit for the last routing round and sign-off's extraction.
set macro_read_routed_target 0.10
set macro_routed_skew_bound  0.55
set clock_repair_rounds      3

# No macro is clocked earlier than the latest register less this bound. The
# limit on the skew over all sinks is 0.6 ns, and on F's first layout the
# latest register came out 0.1 ns later after routing than the tree's
# estimate, with a bound of 0.55 ns giving 0.621 ns at sign-off.
set macro_skew_bound     0.45
set clock_late_derate    1.05
set clock_lead_corner    slow

# Lead buffers from the slowest, each driving the wire to its macro
set clock_lead_buffers   {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_fanout_limit   8

# ============================================================================
# Flow steps
# ============================================================================

set level_steps {
  global_placement  revd_place_global.tcl
  clock_tree        revf_clock_lead.tcl
  hold_repair       revf_port_path.tcl
  routed_repair     {revd_shift_hold.tcl revf_read_repair.tcl}
}

# ============================================================================
# Port to port
# ============================================================================

# Outputs that an input reaches in the same cycle. The path from the eq_
# flags to eq_ready has 0.790 ns between the budgets. The repairs' hold
# margin put a delay cell of 0.27 to 0.31 ns on it, shared by all three
# inputs, where sign-off's hold needs none. The gates from the input
# buffers and registers to each such output are held after setup repair
# at the tree, ahead of hold repair. An input buffer that also feeds
# registers gets a branch buffer for them, and is held with its net, so
# that their hold delay goes on the branch and the buffer is never resized
# into a delay cell.
set held_port_outputs    {eq_ready}
set held_port_cells      32
set held_branch_cell     sg13g2_buf_2

# ============================================================================
# Pins
# ============================================================================

# Every signal pin stands where revision D's released layout has it
set pin_table            revf/revd_pins.txt
