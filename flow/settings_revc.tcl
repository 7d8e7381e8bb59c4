# ============================================================================
# settings_revc.tcl : revision C functional ECO settings
# ============================================================================

# Revision B's limits hold for revision C
set revc_hold_uncertainty  $revb_hold_uncertainty
set revc_max_transition    $revb_max_transition
set revc_hold_margin       $revb_hold_margin
set revc_setup_margin      0.05
set revc_repair_rounds     3

# ============================================================================
# Added logic
# ============================================================================

# Ports of the synthesized check logic and the registers behind them. A name
# with a bit list takes those bits of the register in port order. Register
# outputs feed the logic, and for a pair the logic takes the register's
# present D net and drives its D pin in its place.
set revc_logic_inputs {
  plan_state     u_slot_sequencer.plan_state      {0 1 2}
  plan_age       u_slot_sequencer.plan_age        {0 1}
  plan_start     u_slot_sequencer.plan_start      {0 1 2 3 4 5 6 7 8}
  next_loaded    u_slot_sequencer.next_loaded     {}
  closes_frame   u_slot_sequencer.next_row        {7}
  map_last_row   u_slot_sequencer.map_last_row    {0 1 2 3}
  frame_segment  u_slot_sequencer.frame_segment   {0 1}
  frame_active   u_slot_sequencer.frame_active    {}
  aborting       u_slot_sequencer.aborting        {}
  end_injected   u_slot_sequencer.end_injected    {}
  frame_started  u_column_writer.frame_started    {}
  burst_count    u_map_parser.burst_count         {0 1 2 3 4 5 6}
  claim_hit      u_slot_sequencer.claim_hit       {}
  claim_done     u_slot_sequencer.claim_done      {}
  claim_first    u_slot_sequencer.claim_first     {0 1 2 3 4 5}
  claim_final    u_slot_sequencer.claim_final     {0 1 2 3 4 5 6}
  next_mask      u_slot_sequencer.next_mask       {}
  map_checked    u_slot_sequencer.map_checked     {}
  slot_active        u_slot_sequencer.slot_active        {}
  remaining          u_slot_sequencer.remaining          {}
  current_closes     u_slot_sequencer.current_row        {7}
  axi_up_sync        u_axi_up_sync.stages                {1}
  parse_abort        u_map_parser.parse_abort            {}
  parse_abort_cause  u_map_parser.parse_abort_cause      {0 1 2}
  deadline_reached   u_slot_sequencer.deadline_reached   {}
  fch_seen           u_slot_sequencer.fch_seen           {}
  map_seen           u_slot_sequencer.map_seen           {}
  fch_done           u_map_parser.fch_done               {}
  map_done           u_map_parser.map_done               {}
  parser_ready       u_map_parser.ready                  {}
  message_open       u_map_parser.message_open           {}
  fch_taken          u_map_parser.fch_taken              {}
  frame_closed       u_map_parser.frame_closed           {}
}

# Logic inputs from ports, after the port's input buffer where it has one
set revc_logic_ports {
  axi_reset_port  s_axi_aresetn
  scan_mode       scan_mode
  map_valid       map_valid
}

set revc_logic_pairs {
  next_loaded          u_slot_sequencer.next_loaded          {}
  plan_state           u_slot_sequencer.plan_state           {0 1 2}
  plan_start           u_slot_sequencer.plan_start           {0 1 2 3 4 5 6 7 8}
  plan_zone            u_slot_sequencer.plan_zone            {0 1 2}
  plan_age             u_slot_sequencer.plan_age             {0 1}
  fch_mask             u_slot_sequencer.next_mask            {0 1 2 3 10 11 12 13 20 21 22 23}
  aborting             u_slot_sequencer.aborting             {}
  frame_abort          u_slot_sequencer.frame_abort          {}
  abort_counted        u_slot_sequencer.abort_counted        {}
  abort_counted_cause  u_slot_sequencer.abort_counted_cause  {0 1 2}
  map_checked          u_slot_sequencer.map_checked          {}
  message_role         u_map_parser.message_role             {0 1}
  byte_valid           u_map_parser.byte_valid               {}
  fch_taken            u_map_parser.fch_taken                {}
}

# The added register, named as synthesis of the changed RTL names it, and the
# register after which it joins that register's scan chain
set revc_new_register  {u_slot_sequencer.map_checked$_DFFE_PP0P_}
set revc_scan_after    u_slot_sequencer.plan_state\[0\]

# ============================================================================
# Budgets
# ============================================================================

# Share of placed cells added, resized or moved, in percent, derived in the
# implementation notes, and the hold cell area limit of revision B
set revc_edit_budget       1.0
set revc_hold_area_limit   $revb_hold_area_limit
