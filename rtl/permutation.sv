// ============================================================================
// permutation.sv : gather step to physical bin, one lane
// ============================================================================
module permutation
  import pbex_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        advance,
  input  lane_step_t  step,
  input  zone_step_t  zone_step,
  output logic        rd_valid,
  output logic [1:0]  rd_column,
  output logic [9:0]  rd_bin
);

  // ==========================================================================
  // Constant tables
  // ==========================================================================
  localparam int CLUSTERS = 60;

  // Tables indexed by six bits have 64 entries, so reads past the used range
  // are defined
  typedef logic [5:0]  cluster_table_t [CLUSTERS];
  typedef logic [5:0]  place_table_t   [64];
  typedef logic [10:0] run_table_t     [64];

  localparam cluster_table_t RENUMBERING = '{
    6'd6,  6'd48, 6'd37, 6'd21, 6'd31, 6'd40, 6'd42, 6'd56, 6'd32, 6'd47,
    6'd30, 6'd33, 6'd54, 6'd18, 6'd10, 6'd15, 6'd50, 6'd51, 6'd58, 6'd46,
    6'd23, 6'd45, 6'd16, 6'd57, 6'd39, 6'd35, 6'd7,  6'd55, 6'd25, 6'd59,
    6'd53, 6'd11, 6'd22, 6'd38, 6'd28, 6'd19, 6'd17, 6'd3,  6'd27, 6'd12,
    6'd29, 6'd26, 6'd5,  6'd41, 6'd49, 6'd44, 6'd9,  6'd8,  6'd1,  6'd13,
    6'd36, 6'd14, 6'd43, 6'd2,  6'd20, 6'd24, 6'd52, 6'd4,  6'd34, 6'd0
  };

  // Logical cluster to its place in the renumbering sequence
  function automatic place_table_t invert(input cluster_table_t order);
    place_table_t inverse;
    inverse = '{default: 6'd0};
    for (int place = 0; place < CLUSTERS; place++) begin
      inverse[order[place]] = 6'(place);
    end
    return inverse;
  endfunction

  localparam place_table_t RENUMBERING_PLACE = invert(RENUMBERING);

  // FUSC row n starts data subcarrier 16n, which is 11 * run + rest
  function automatic run_table_t fusc_run_starts();
    run_table_t starts;
    for (int n = 0; n < 64; n++) begin
      starts[n] = {7'((16 * n) / 11), 4'((16 * n) % 11)};
    end
    return starts;
  endfunction

  localparam run_table_t FUSC_RUN_START = fusc_run_starts();

  // Permutation bases
  localparam logic [5:0][2:0] BASE_SIX  = {3'd1, 3'd5, 3'd4, 3'd0, 3'd2, 3'd3};
  localparam logic [3:0][1:0] BASE_FOUR = {2'd1, 2'd2, 2'd0, 2'd3};
  localparam logic [15:0][3:0] BASE_SIXTEEN = {
    4'd0, 4'd4, 4'd7, 4'd5, 4'd12, 4'd13, 4'd1, 4'd9,
    4'd15, 4'd11, 4'd8, 4'd10, 4'd3, 4'd2, 4'd14, 4'd6
  };

  // First logical cluster of each PUSC major group
  localparam logic [7:0][5:0] GROUP_FIRST = {6'd0, 6'd0, 6'd52, 6'd40, 6'd32, 6'd20, 6'd12, 6'd0};

  // ==========================================================================
  // Clock gate
  // ==========================================================================
  logic row_valid;
  logic block_valid;
  logic gclk;

  clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (advance & (step.valid | row_valid | block_valid | rd_valid)),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // ==========================================================================
  // Stage 1: row and offset within the row
  // ==========================================================================

  // PUSC major group and subchannel within it
  logic [2:0] pusc_group;
  logic [2:0] pusc_s;
  logic       pusc_six;

  always_comb begin
    if (zone_step.subchannel < 6'd6) begin
      pusc_group = 3'd0;
      pusc_s     = 3'(zone_step.subchannel);
    end else if (zone_step.subchannel < 6'd10) begin
      pusc_group = 3'd1;
      pusc_s     = 3'(zone_step.subchannel - 6'd6);
    end else if (zone_step.subchannel < 6'd16) begin
      pusc_group = 3'd2;
      pusc_s     = 3'(zone_step.subchannel - 6'd10);
    end else if (zone_step.subchannel < 6'd20) begin
      pusc_group = 3'd3;
      pusc_s     = 3'(zone_step.subchannel - 6'd16);
    end else if (zone_step.subchannel < 6'd26) begin
      pusc_group = 3'd4;
      pusc_s     = 3'(zone_step.subchannel - 6'd20);
    end else begin
      pusc_group = 3'd5;
      pusc_s     = 3'(zone_step.subchannel - 6'd26);
    end
  end

  assign pusc_six = !pusc_group[0];

  // PUSC row n = (k + 13s) mod 24
  logic [6:0] pusc_skew_product;
  logic [4:0] pusc_skew;
  logic [5:0] pusc_sum;
  logic [4:0] pusc_n;

  assign pusc_skew_product = 7'(pusc_s) * 7'd13;
  assign pusc_skew         = 5'(pusc_skew_product % 7'd24);
  assign pusc_sum          = 6'(step.index[4:0]) + 6'(pusc_skew);
  assign pusc_n            = (pusc_sum >= 6'd24) ? 5'(pusc_sum - 6'd24) : pusc_sum[4:0];

  // Rotation (n mod N + s) mod N equals (k + 2s) mod N, because N divides 24
  // and 13 is 1 mod N. It is taken from k to keep it off the row adder.
  logic [5:0] pusc_turn_sum;
  logic [2:0] pusc_turn;
  logic [2:0] pusc_base;
  logic [2:0] pusc_permbase;
  logic [3:0] pusc_offset_sum;
  logic [2:0] pusc_offset;

  assign pusc_turn_sum = 6'(step.index[4:0]) + 6'({pusc_s, 1'b0});

  always_comb begin
    if (pusc_six) begin
      pusc_turn       = 3'(pusc_turn_sum % 6'd6);
      pusc_base       = BASE_SIX[pusc_turn];
      pusc_permbase   = 3'(zone_step.permbase % 5'd6);
      pusc_offset_sum = 4'(pusc_base) + 4'(pusc_permbase);
      pusc_offset     = (pusc_offset_sum >= 4'd6) ? 3'(pusc_offset_sum - 4'd6) : pusc_offset_sum[2:0];
    end else begin
      pusc_turn       = {1'b0, pusc_turn_sum[1:0]};
      pusc_base       = {1'b0, BASE_FOUR[pusc_turn[1:0]]};
      pusc_permbase   = {1'b0, zone_step.permbase[1:0]};
      pusc_offset_sum = 4'(pusc_base) + 4'(pusc_permbase);
      pusc_offset     = {1'b0, pusc_offset_sum[1:0]};
    end
  end

  // Renumbering shift 13P mod 60
  logic [9:0] renumbering_product;
  logic [5:0] renumbering_shift;

  assign renumbering_product = zone_step.use_all_sc ? 10'(zone_step.permbase) * 10'd13 : 10'd0;
  assign renumbering_shift   = 6'(renumbering_product % 10'd60);

  // FUSC row n = (k + 13s) mod 48
  logic [9:0] fusc_skew_product;
  logic [5:0] fusc_skew;
  logic [6:0] fusc_sum;
  logic [5:0] fusc_n;

  assign fusc_skew_product = 10'(zone_step.subchannel[3:0]) * 10'd13;
  assign fusc_skew         = 6'(fusc_skew_product % 10'd48);
  assign fusc_sum          = 7'(step.index) + 7'(fusc_skew);
  assign fusc_n            = (fusc_sum >= 7'd48) ? 6'(fusc_sum - 7'd48) : fusc_sum[5:0];

  // FUSC rotation (n mod 16 + s) mod 16 is (k - 2s) mod 16
  logic [3:0] fusc_turn;
  logic [3:0] fusc_offset;

  assign fusc_turn   = step.index[3:0] - {zone_step.subchannel[2:0], 1'b0};
  assign fusc_offset = BASE_SIXTEEN[fusc_turn] + zone_step.permbase[3:0];

  // AMC bin and data position, pilot at 3m + 1
  logic [2:0] amc_data_position;
  logic [3:0] amc_pilot;
  logic [6:0] amc_bin;
  logic [3:0] amc_position;

  assign amc_data_position = step.index[2:0];
  assign amc_pilot         = 4'({step.phase, 1'b0}) + 4'(step.phase) + 4'd1;
  assign amc_bin           = {zone_step.subchannel, step.index[3]};
  assign amc_position      = 4'(amc_data_position) + 4'(4'(amc_data_position) >= amc_pilot);

  // AMC carries its bin in row_n and its position in row_offset
  logic [1:0] row_column;
  logic [1:0] row_perm;
  logic       row_phase;
  logic [6:0] row_n;
  logic [3:0] row_offset;
  logic [2:0] row_group;
  logic [5:0] row_shift;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      row_valid  <= 1'b0;
      row_column <= 2'd0;
      row_perm   <= PERM_PUSC;
      row_phase  <= 1'b0;
      row_n      <= 7'd0;
      row_offset <= 4'd0;
      row_group  <= 3'd0;
      row_shift  <= 6'd0;
    end else begin
      row_valid  <= step.valid;
      row_column <= step.column;
      row_perm   <= zone_step.perm;
      row_phase  <= step.phase[0];
      row_group  <= pusc_group;
      row_shift  <= renumbering_shift;

      case (zone_step.perm)
        PERM_PUSC: begin
          row_n      <= 7'(pusc_n);
          row_offset <= 4'(pusc_offset);
        end
        PERM_FUSC: begin
          row_n      <= 7'(fusc_n);
          row_offset <= fusc_offset;
        end
        default: begin
          row_n      <= amc_bin;
          row_offset <= amc_position;
        end
      endcase
    end
  end

  // ==========================================================================
  // Stage 2: block of used subcarriers and position in it
  // ==========================================================================

  // PUSC logical cluster and data position, with g = N * n + offset
  logic       row_six;
  logic [3:0] pusc_cluster_in_group;
  logic [5:0] pusc_logical;
  logic [5:0] pusc_place;
  logic [5:0] pusc_physical;
  logic [3:0] pusc_data_position;
  logic [3:0] pusc_position;

  assign row_six = !row_group[0];

  always_comb begin
    if (row_six) begin
      pusc_cluster_in_group = row_n[4:1];
      pusc_data_position    = row_n[0] ? row_offset + 4'd6 : row_offset;
    end else begin
      pusc_cluster_in_group = 4'(row_n[4:0] / 5'd3);
      pusc_data_position    = {2'(row_n[4:0] % 5'd3), row_offset[1:0]};
    end
  end

  assign pusc_logical  = GROUP_FIRST[row_group] + 6'(pusc_cluster_in_group);
  assign pusc_place    = RENUMBERING_PLACE[pusc_logical];
  assign pusc_physical = (pusc_place >= row_shift) ? pusc_place - row_shift : pusc_place + 6'd60 - row_shift;

  // Pilots at cluster positions 4 and 8, or 0 and 12 in phase 1
  always_comb begin
    if (row_phase) begin
      pusc_position = pusc_data_position + 4'd1 + 4'(pusc_data_position >= 4'd11);
    end else begin
      pusc_position = pusc_data_position + 4'(pusc_data_position >= 4'd4) + 4'(pusc_data_position >= 4'd7);
    end
  end

  // FUSC run of 12 used subcarriers and data position o in it
  logic [6:0] fusc_run_first;
  logic [3:0] fusc_rest;
  logic [4:0] fusc_rest_sum;
  logic [1:0] fusc_carry;
  logic [3:0] fusc_o;
  logic [6:0] fusc_run;
  logic [3:0] fusc_position;

  assign {fusc_run_first, fusc_rest} = FUSC_RUN_START[row_n[5:0]];
  assign fusc_rest_sum = 5'(fusc_rest) + 5'(row_offset);

  always_comb begin
    if (fusc_rest_sum >= 5'd22) begin
      fusc_carry = 2'd2;
      fusc_o     = 4'(fusc_rest_sum - 5'd22);
    end else if (fusc_rest_sum >= 5'd11) begin
      fusc_carry = 2'd1;
      fusc_o     = 4'(fusc_rest_sum - 5'd11);
    end else begin
      fusc_carry = 2'd0;
      fusc_o     = fusc_rest_sum[3:0];
    end
  end

  assign fusc_run      = fusc_run_first + 7'(fusc_carry);
  assign fusc_position = row_phase ? fusc_o + 4'(fusc_o >= 4'd6) : fusc_o + 4'd1;

  logic [1:0] block_column;
  logic [1:0] block_perm;
  logic [6:0] block;
  logic [3:0] block_position;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      block_valid    <= 1'b0;
      block_column   <= 2'd0;
      block_perm     <= PERM_PUSC;
      block          <= 7'd0;
      block_position <= 4'd0;
    end else begin
      block_valid  <= row_valid;
      block_column <= row_column;
      block_perm   <= row_perm;

      case (row_perm)
        PERM_PUSC: begin
          block          <= 7'(pusc_physical);
          block_position <= pusc_position;
        end
        PERM_FUSC: begin
          block          <= fusc_run;
          block_position <= fusc_position;
        end
        default: begin
          block          <= row_n;
          block_position <= row_offset;
        end
      endcase
    end
  end

  // ==========================================================================
  // Stage 3: physical bin, DC skipped in the upper half
  // ==========================================================================
  logic [9:0] block_start;
  logic [9:0] band_start;

  always_comb begin
    case (block_perm)
      PERM_PUSC: begin
        block_start = 10'(block) * 10'd14;
        band_start  = 10'd92 + 10'(block >= 7'd30);
      end
      PERM_FUSC: begin
        block_start = 10'(block) * 10'd12;
        band_start  = 10'd92 + 10'(block >= 7'd35);
      end
      default: begin
        block_start = 10'(block) * 10'd9;
        band_start  = 10'd80 + 10'(block >= 7'd48);
      end
    endcase
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      rd_valid  <= 1'b0;
      rd_column <= 2'd0;
      rd_bin    <= 10'd0;
    end else begin
      rd_valid  <= block_valid;
      rd_column <= block_column;
      rd_bin    <= block_start + band_start + 10'(block_position);
    end
  end

endmodule
