// ============================================================================
// revc_logic.v : revision C map check, as logic on revision B's registers
// ============================================================================
// Inputs ending in _d are the present next-state nets of revision B's
// registers, and the outputs ending in _eco replace them at the registers' D
// pins. The rest are register outputs, named after their registers.
module revc_logic (
  // Sequencer state
  input  wire [2:0]  plan_state,
  input  wire [1:0]  plan_age,
  input  wire [8:0]  plan_start,
  input  wire        next_loaded,
  input  wire        closes_frame,
  input  wire        map_checked,
  input  wire [3:0]  map_last_row,
  input  wire [1:0]  frame_segment,
  input  wire        frame_active,
  input  wire        aborting,
  input  wire        end_injected,
  input  wire        frame_started,
  input  wire [6:0]  burst_count,

  // Walker, abort sources and parser
  input  wire        slot_active,
  input  wire [47:0] remaining,
  input  wire        current_closes,
  input  wire        axi_up_sync,
  input  wire        axi_reset_port,
  input  wire        scan_mode,
  input  wire        parse_abort,
  input  wire [2:0]  parse_abort_cause,
  input  wire        deadline_reached,
  input  wire        fch_seen,
  input  wire        map_seen,
  input  wire        fch_done,
  input  wire        map_done,
  input  wire        map_valid,
  input  wire        parser_ready,
  input  wire        message_open,
  input  wire        fch_taken,
  input  wire        frame_closed,

  // Claims of the row being built
  input  wire        claim_hit,
  input  wire        claim_done,
  input  wire [5:0]  claim_first,
  input  wire [6:0]  claim_final,
  input  wire [47:0] next_mask,

  // Next states of revision B
  input  wire        next_loaded_d,
  input  wire [2:0]  plan_state_d,
  input  wire [8:0]  plan_start_d,
  input  wire [2:0]  plan_zone_d,
  input  wire [1:0]  plan_age_d,
  input  wire [11:0] fch_mask_d,
  input  wire        aborting_d,
  input  wire        frame_abort_d,
  input  wire        abort_counted_d,
  input  wire [2:0]  abort_counted_cause_d,
  input  wire [1:0]  message_role_d,
  input  wire        byte_valid_d,
  input  wire        fch_taken_d,

  // Next states of revision C
  output wire        map_checked_eco,
  output wire        next_loaded_eco,
  output wire [2:0]  plan_state_eco,
  output wire [8:0]  plan_start_eco,
  output wire [2:0]  plan_zone_eco,
  output wire [1:0]  plan_age_eco,
  output wire [11:0] fch_mask_eco,
  output wire        aborting_eco,
  output wire        frame_abort_eco,
  output wire        abort_counted_eco,
  output wire [2:0]  abort_counted_cause_eco,
  output wire [1:0]  message_role_eco,
  output wire        byte_valid_eco,
  output wire        fch_taken_eco
);

  localparam [2:0] PLAN_WAIT_FCH = 3'd2;
  localparam [2:0] PLAN_DATA  = 3'd5;
  localparam [2:0] PLAN_BUILD = 3'd6;

  // Frame and planner conditions
  wire running      = frame_active && !aborting && !end_injected;
  wire frame_begins = frame_started && !frame_active;
  wire row_built    = running && plan_state == PLAN_BUILD && claim_done && !map_checked;
  wire check_done   = row_built && closes_frame;
  wire row_loaded   = running && plan_state == PLAN_DATA && !next_loaded && plan_age == 2'd2
                      && burst_count != 7'd0 && !map_checked && plan_start == 9'd1;

  // Clash of a claim with the row's earlier claims or the FCH
  reg [47:0] claim_range;
  integer subchannel;
  always @* begin
    for (subchannel = 0; subchannel < 48; subchannel = subchannel + 1) begin
      claim_range[subchannel] = claim_hit && subchannel >= claim_first && subchannel <= claim_final;
    end
  end

  wire check_hit = running && !map_checked && |(claim_range & next_mask);

  // FCH subchannels of the frame's segment, bits 0-3, 10-13 and 20-23
  wire [2:0]  fch_group = frame_segment == 2'd0 ? 3'b001 : frame_segment == 2'd1 ? 3'b010 : 3'b100;
  wire [11:0] fch_mask  = {{4{fch_group[2]}}, {4{fch_group[1]}}, {4{fch_group[0]}}};

  // Planner
  assign map_checked_eco = frame_begins ? 1'b0 : check_done ? 1'b1 : map_checked;
  assign next_loaded_eco = next_loaded_d && !row_built;
  assign plan_state_eco  = check_done ? PLAN_DATA : plan_state_d;
  assign plan_start_eco  = check_done ? {4'd0, map_last_row, 1'b1} : plan_start_d;
  assign plan_zone_eco   = check_done ? 3'd0 : plan_zone_d;
  assign plan_age_eco    = check_done ? 2'd0 : plan_age_d;
  assign fch_mask_eco    = row_loaded ? fch_mask : fch_mask_d;

  // An AXI reset in the frame's last slot aborts nothing. No frame start can
  // cut a frame in its last slot, so parse and timeout are the other causes.
  wire axi_up      = scan_mode ? axi_reset_port : axi_up_sync;
  wire last_axi    = running && !axi_up && slot_active && !(|remaining) && current_closes;
  wire parse_hit   = running && parse_abort;
  wire timeout_hit = running && deadline_reached
                     && ((!fch_seen && !fch_done) || (fch_seen && !map_seen && !map_done));
  wire [2:0] last_cause = parse_hit ? parse_abort_cause : timeout_hit ? 3'd5 : 3'd7;

  // Abort on a clash, counted as FORMAT
  assign aborting_eco            = check_hit || (last_axi ? parse_hit || timeout_hit : aborting_d);
  assign frame_abort_eco         = check_hit || (last_axi ? timeout_hit && !parse_hit : frame_abort_d);
  assign abort_counted_eco       = check_hit || (last_axi ? parse_hit || timeout_hit : abort_counted_d);
  assign abort_counted_cause_eco = check_hit ? 3'd2 : last_axi ? last_cause : abort_counted_cause_d;

  // A message that starts before the FCH row is taken is dropped
  wire fch_early = running && !fch_seen && !(plan_state == PLAN_WAIT_FCH && !next_loaded)
                   && !fch_taken && !frame_closed;
  wire early_take = map_valid && parser_ready && !message_open && fch_early;

  assign message_role_eco = early_take ? 2'd0 : message_role_d;
  assign byte_valid_eco   = byte_valid_d && !early_take;
  assign fch_taken_eco    = fch_taken_d && !(early_take && !frame_started);

endmodule
