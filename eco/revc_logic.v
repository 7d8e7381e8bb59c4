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
  output wire [2:0]  abort_counted_cause_eco
);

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

  // Abort on a clash, counted as FORMAT
  assign aborting_eco            = aborting_d || check_hit;
  assign frame_abort_eco         = frame_abort_d || check_hit;
  assign abort_counted_eco       = abort_counted_d || check_hit;
  assign abort_counted_cause_eco = check_hit ? 3'd2 : abort_counted_cause_d;

endmodule
