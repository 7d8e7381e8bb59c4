# ============================================================================
# settings_reve.tcl : revision E metal-only ECO settings
# ============================================================================

# Revision D's limits hold for revision E
set ::HOLD_UNCERTAINTY 0.06
set ::MAX_TRANSITION   1.0
set ::clock_tree_built 1

# ============================================================================
# Ready gating
# ============================================================================

# D's nets by query: the eq_ready port's output cell, the ready net at its
# input, the eq_valid port's input buffer, and the copies of the register
# out_of_reset on the way to the ready logic
set reve_ready_port     eq_ready
set reve_valid_port     eq_valid
set reve_reset_register u_column_writer.out_of_reset

# Spare places timed before the edit, nearest the equalizer pins first
set reve_places {west_strip_2 west_strip_1}

# Forms of out_of_reset AND (ready OR NOT eq_valid), each with the spares it
# takes from one place. The output either feeds D's output cell (cell) or
# drives the port with D's output cell left unloaded (port).
#   mux   one multiplexer, select eq_valid, ready on 1, out_of_reset on 0
#   aoi   one AND-OR-invert gate on NOT ready, eq_valid and NOT out_of_reset
#   nor   NOR of (NOR of ready and NOT eq_valid) and NOT out_of_reset
#   gate      each flag ANDed with eq_valid ahead of its ready multiplexer's
#             select, by a NAND and an inverter (a NOR with one input tied
#             serves as one), so that D's ready logic picks out_of_reset
#             between beats
#   gate_mux  the same with the spare multiplexer as the symbol flag's AND
#   gate_buffer  the same with a spare buffer on the eq_valid port's net as
#             the gates' copy of eq_valid
#   gate_inverters  each flag NANDed with eq_valid by a spare, and inverted
#             by one of D's two output inverters beside the ready
#             multiplexers, freed by joining the outer multiplexer's output
#             to the output cell
#   mux_inverted  one multiplexer between D's two output inverters, select
#             eq_valid, inverted ready on 1, inverted out_of_reset on 0
set reve_forms {
  mux       {sg13g2_mux2_1_0}
  aoi       {sg13g2_a21oi_1_0}
  nor       {sg13g2_nor2_1_0 sg13g2_nor2_1_1 sg13g2_inv_1_0}
  gate      {sg13g2_nand2_1_0 sg13g2_nor2_1_0 sg13g2_nand2_1_1 sg13g2_inv_1_2}
  gate_mux  {sg13g2_nand2_1_0 sg13g2_nor2_1_0 sg13g2_mux2_1_0}
  gate_buffer {sg13g2_buf_1_0 sg13g2_nand2_1_0 sg13g2_inv_1_2 sg13g2_mux2_1_0}
  gate_frame_mux {sg13g2_mux2_1_0 sg13g2_nand2_1_0 sg13g2_inv_1_2}
  gate_symbol_mux {sg13g2_nand2_1_0 sg13g2_inv_1_2 sg13g2_mux2_1_0}
  gate_inverters {sg13g2_nand2_1_1 sg13g2_nand2_1_2}
  mux_inverted {sg13g2_mux2_1_0}
}
set reve_outputs {cell}

# Signal wire capacitance of the platform, in pF/um, for the estimate
set file [open $rc_script]
regexp -line {set_wire_rc -signal .*-capacitance\s+(\S+)} [read $file] -> wire_capacitance_per_um
close $file

# Form, place and output of the change, chosen from the estimate
set reve_form   mux_inverted
set reve_place  west_strip_2
set reve_output cell

# ============================================================================
# Routing
# ============================================================================

# Metal1 to Metal3 and their vias for the changed nets, so that Metal4 and up
# keep D's masks
set reve_bottom_layer Metal1
set reve_top_layer    Metal3
