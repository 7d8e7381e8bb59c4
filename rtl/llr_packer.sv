// ============================================================================
// llr_packer.sv : LLR beat packing, skid buffer and output register
// ============================================================================
module llr_packer
  import pbex_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // Step at the demapper inputs
  input  side_t                   side_in,
  input  logic [LANES-1:0]        lane_valid_in,

  // Demapper outputs
  input  logic [LANES-1:0]        llr_lane_valid,
  input  logic [LANES-1:0][71:0]  llr_lane,

  output logic                    advance,

  // LLR beats
  output logic                    llr_valid,
  input  logic                    llr_ready,
  output logic [143:0]            llr_data,
  output logic [6:0]              llr_burst,
  output logic                    llr_last
);

  // LLRs are handled in pairs, since every modulation gives an even count
  localparam int BEAT_PAIRS = 12;
  localparam int LANE_PAIRS = 6;
  localparam int SKID_DEPTH = 4;

  typedef logic [BEAT_PAIRS-1:0][11:0] beat_pairs_t;

  typedef struct packed {
    logic [1:0] modulation;
    logic       layers;
    logic [6:0] tag;
    logic       burst_last;
  } step_side_t;

  typedef struct packed {
    logic [143:0] data;
    logic [6:0]   tag;
    logic         last;
  } beat_t;

  function automatic beat_pairs_t rotate_pairs(input beat_pairs_t pairs, input logic [3:0] amount);
    beat_pairs_t result;
    beat_pairs_t shifted;
    result = pairs;
    for (int stage = 0; stage < 4; stage++) begin
      for (int pair = 0; pair < BEAT_PAIRS; pair++) begin
        shifted[pair] = result[(pair + BEAT_PAIRS - (1 << stage) % BEAT_PAIRS) % BEAT_PAIRS];
      end
      if (amount[stage]) begin
        result = shifted;
      end
    end
    return result;
  endfunction

  // ==========================================================================
  // Sideband delay to the demapper outputs
  // ==========================================================================
  step_side_t [DEMAP_STAGES-1:0]        side_delay;
  logic [DEMAP_STAGES-2:0][LANES-1:0]   valid_delay;
  logic                                 side_enable;
  logic                                 side_clk;

  assign side_enable = advance && ((|lane_valid_in) || (|valid_delay));

  clock_gate u_side_gate (
    .clk     (clk),
    .enable  (side_enable),
    .scan_en (scan_en),
    .gclk    (side_clk)
  );

  always_ff @(posedge side_clk or negedge rst_n) begin
    if (!rst_n) begin
      side_delay  <= '0;
      valid_delay <= '0;
    end else begin
      side_delay[0].modulation <= side_in.modulation;
      side_delay[0].layers     <= side_in.layers;
      side_delay[0].tag        <= side_in.tag;
      side_delay[0].burst_last <= side_in.burst_last;
      for (int stage = 1; stage < DEMAP_STAGES; stage++) begin
        side_delay[stage] <= side_delay[stage-1];
      end

      valid_delay[0] <= lane_valid_in;
      for (int stage = 1; stage < DEMAP_STAGES - 1; stage++) begin
        valid_delay[stage] <= valid_delay[stage-1];
      end
    end
  end

  // ==========================================================================
  // Step layout
  // ==========================================================================
  step_side_t                                step;
  logic                                      step_valid;
  logic [LANES-1:0][LANE_PAIRS-1:0][11:0]    llr_pairs;
  logic [LANES-1:0][LANE_PAIRS-1:0][11:0]    lane_block;
  logic [3:0]                                lane_pairs;
  logic [3:0]                                lane_start [LANES];
  logic [4:0]                                step_pairs;
  beat_pairs_t                               step_block;

  assign step       = side_delay[DEMAP_STAGES-1];
  assign step_valid = |llr_lane_valid;
  assign llr_pairs  = llr_lane;

  // Pairs of one lane
  always_comb begin
    unique case (step.modulation)
      MOD_QPSK:  lane_pairs = step.layers ? 4'd2 : 4'd1;
      MOD_16QAM: lane_pairs = step.layers ? 4'd4 : 4'd2;
      default:   lane_pairs = step.layers ? 4'd6 : 4'd3;
    endcase
  end

  // Layer 1 follows the bits of layer 0. Slots past the lane's count repeat
  // a neighbour, which keeps each slot to a two-way mux.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_block[lane][0] = llr_pairs[lane][0];
      lane_block[lane][1] = (step.modulation == MOD_QPSK) ? llr_pairs[lane][3] : llr_pairs[lane][1];
      lane_block[lane][2] = step.modulation[1] ? llr_pairs[lane][2] : llr_pairs[lane][3];
      lane_block[lane][3] = step.modulation[1] ? llr_pairs[lane][3] : llr_pairs[lane][4];
      lane_block[lane][4] = llr_pairs[lane][4];
      lane_block[lane][5] = llr_pairs[lane][5];
    end
  end

  // Lanes one after another
  always_comb begin
    beat_pairs_t placed;

    step_pairs = 5'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_start[lane] = step_pairs[3:0];
      if (llr_lane_valid[lane]) begin
        step_pairs = step_pairs + 5'(lane_pairs);
      end
    end

    step_block = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      placed = rotate_pairs(beat_pairs_t'(lane_block[lane]), lane_start[lane]);
      for (int pair = 0; pair < BEAT_PAIRS; pair++) begin
        if (pair >= 32'(lane_start[lane])) begin
          step_block[pair] = placed[pair];
        end
      end
    end
  end

  // ==========================================================================
  // Packing stage
  // ==========================================================================
  logic [3:0]                     fill;
  logic [BEAT_PAIRS-2:0][11:0]    partial;
  beat_pairs_t                    rotated;
  beat_pairs_t                    merged;
  logic [4:0]                     total;
  logic                           complete;
  beat_t                          beat;
  logic                           beat_valid;
  logic                           partial_clk;
  logic                           beat_clk;

  assign rotated  = rotate_pairs(step_block, fill);
  assign total    = 5'(fill) + step_pairs;
  assign complete = total >= 5'(BEAT_PAIRS);

  always_comb begin
    for (int pair = 0; pair < BEAT_PAIRS - 1; pair++) begin
      merged[pair] = (pair >= 32'(fill)) ? rotated[pair] : partial[pair];
    end
    merged[BEAT_PAIRS-1] = rotated[BEAT_PAIRS-1];
  end

  clock_gate u_partial_gate (
    .clk     (clk),
    .enable  (advance && step_valid),
    .scan_en (scan_en),
    .gclk    (partial_clk)
  );

  clock_gate u_beat_gate (
    .clk     (clk),
    .enable  (advance && step_valid && complete),
    .scan_en (scan_en),
    .gclk    (beat_clk)
  );

  // A step that completes the beat leaves its wrapped pairs at the bottom
  always_ff @(posedge partial_clk or negedge rst_n) begin
    if (!rst_n) begin
      fill    <= 4'd0;
      partial <= '0;
    end else begin
      if (complete) begin
        fill    <= 4'(total - 5'(BEAT_PAIRS));
        partial <= rotated[BEAT_PAIRS-2:0];
      end else begin
        fill    <= total[3:0];
        partial <= merged[BEAT_PAIRS-2:0];
      end
    end
  end

  always_ff @(posedge beat_clk or negedge rst_n) begin
    if (!rst_n) begin
      beat <= '0;
    end else begin
      beat.data <= merged;
      beat.tag  <= step.tag;
      beat.last <= step.burst_last;
    end
  end

  // ==========================================================================
  // Skid buffer and output register
  // ==========================================================================
  beat_t [SKID_DEPTH-1:0]  skid;
  beat_t                   output_beat;
  logic [1:0]              write_pointer;
  logic [1:0]              read_pointer;
  logic [2:0]              skid_count;
  logic                    skid_empty;
  logic                    beat_leaves;
  logic                    output_free;
  logic                    output_load;
  logic                    skid_push;
  logic                    skid_pop;
  logic                    control_enable;
  logic                    control_clk;
  logic                    output_clk;

  assign skid_empty  = skid_count == 3'd0;
  assign beat_leaves = advance && beat_valid;
  assign output_free = !llr_valid || llr_ready;
  assign output_load = output_free && (beat_leaves || !skid_empty);
  assign skid_pop    = output_free && !skid_empty;
  assign skid_push   = beat_leaves && !(output_free && skid_empty);

  for (genvar entry = 0; entry < SKID_DEPTH; entry++) begin : g_skid
    logic  entry_clk;
    beat_t held;

    clock_gate u_entry_gate (
      .clk     (clk),
      .enable  (skid_push && write_pointer == 2'(entry)),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        held <= '0;
      end else begin
        held <= beat;
      end
    end

    assign skid[entry] = held;
  end

  clock_gate u_output_gate (
    .clk     (clk),
    .enable  (output_load),
    .scan_en (scan_en),
    .gclk    (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      output_beat <= '0;
    end else begin
      output_beat <= skid_empty ? beat : skid[read_pointer];
    end
  end

  assign llr_data  = output_beat.data;
  assign llr_burst = output_beat.tag;
  assign llr_last  = output_beat.last;

  // ==========================================================================
  // Flow control
  // ==========================================================================
  assign control_enable = step_valid || beat_valid || llr_valid || !skid_empty || !advance;

  clock_gate u_control_gate (
    .clk     (clk),
    .enable  (control_enable),
    .scan_en (scan_en),
    .gclk    (control_clk)
  );

  // Advance is granted only while the skid can take one more beat on top of
  // the one that may leave the packing stage now, with no beat taken at the
  // output. llr_ready thus reaches it only through registers.
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      advance       <= 1'b0;
      beat_valid    <= 1'b0;
      llr_valid     <= 1'b0;
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
      skid_count    <= 3'd0;
    end else begin
      advance <= (3'(llr_valid) + skid_count + 3'(beat_leaves)) <= 3'(SKID_DEPTH);

      if (advance) begin
        beat_valid <= step_valid && complete;
      end

      llr_valid <= !output_free || !skid_empty || beat_leaves;

      if (skid_push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (skid_pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      skid_count <= skid_count + 3'(skid_push) - 3'(skid_pop);
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================
  a_lane_valid_aligned: assert property (@(posedge clk) disable iff (!rst_n)
    llr_lane_valid == ($past(advance) ? $past(valid_delay[DEMAP_STAGES-2]) : $past(llr_lane_valid)));

  a_beat_latency: assert property (@(posedge clk) disable iff (!rst_n)
    !$past(beat_leaves && skid_empty && output_free) || (llr_valid && output_beat == $past(beat)));

  a_skid_room: assert property (@(posedge clk) disable iff (!rst_n)
    !skid_push || skid_count < 3'(SKID_DEPTH));

  a_burst_ends_beat: assert property (@(posedge clk) disable iff (!rst_n)
    !(advance && step_valid && step.burst_last) || total == 5'(BEAT_PAIRS));

endmodule
