// ============================================================================
// soft_demapper.sv : scaled max-log LLRs of one lane
// ============================================================================
module soft_demapper
  import pbex_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         advance,
  input  logic         in_valid,
  input  logic [63:0]  in_data,
  input  logic [1:0]   modulation,
  input  logic [2:0]   boost,
  input  logic         layers,
  output logic         out_valid,
  output logic [71:0]  out_llr
);

  // ==========================================================================
  // Sizes and constants
  // ==========================================================================
  localparam int LAYERS     = 2;
  localparam int AXES       = 2;

  // Widths from the largest scale, S = 510 * 255 < 2^17
  localparam int SCALE_BITS = 17;
  localparam int PRODUCT    = 28;
  localparam int THRESHOLD  = 27;
  localparam int DIFFERENCE = 29;

  localparam logic [THRESHOLD-1:0] HALF_LSB = THRESHOLD'(1 << 19);

  typedef logic [5:0] llr_t;

  // ==========================================================================
  // Rounding and saturation
  // ==========================================================================

  // (M + 2^19) >>> 20 for M = +magnitude or M = -magnitude. The negative side
  // rounds the magnitude with 2^19 - 1, so no wide negation is needed.
  function automatic llr_t signed_llr(input logic [PRODUCT-1:0] magnitude, input logic negative);
    logic       round_up;
    logic [8:0] rounded;
    llr_t       limited;

    round_up = negative ? (magnitude[19] && (magnitude[18:0] != 19'd0)) : magnitude[19];
    rounded  = 9'(magnitude[PRODUCT-1:20]) + 9'(round_up);
    limited  = (rounded > 9'd31) ? 6'd31 : rounded[5:0];
    return negative ? 6'(-limited) : limited;
  endfunction

  // The difference already holds the 2^19 rounding offset
  function automatic llr_t difference_llr(input logic signed [DIFFERENCE-1:0] difference);
    logic signed [DIFFERENCE-21:0] rounded;

    rounded = difference[DIFFERENCE-1:20];
    if (rounded > 31) begin
      return 6'd31;
    end else if (rounded < -31) begin
      return 6'(-31);
    end
    return rounded[5:0];
  endfunction

  // ==========================================================================
  // Clock gate
  // ==========================================================================
  logic scale_valid;
  logic product_valid;
  logic gclk;

  clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (advance & (in_valid | scale_valid | product_valid | out_valid)),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // ==========================================================================
  // Stage 1: boosting and CSI scale, component magnitudes
  // ==========================================================================
  logic [8:0] gain;

  always_comb begin
    case (boost)
      3'b000:  gain = 9'd128;
      3'b001:  gain = 9'd64;
      3'b010:  gain = 9'd255;
      3'b011:  gain = 9'd45;
      3'b100:  gain = 9'd91;
      3'b101:  gain = 9'd181;
      3'b110:  gain = 9'd361;
      default: gain = 9'd510;
    endcase
  end

  logic [1:0]                            scale_modulation;
  logic                                  scale_layers;
  logic [LAYERS-1:0][SCALE_BITS-1:0]     scale;
  logic [LAYERS-1:0][AXES-1:0][11:0]     component_magnitude;
  logic [LAYERS-1:0][AXES-1:0]           component_negative;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      scale_valid         <= 1'b0;
      scale_modulation    <= MOD_QPSK;
      scale_layers        <= 1'b0;
      scale               <= '0;
      component_magnitude <= '0;
      component_negative  <= '0;
    end else begin
      scale_valid      <= in_valid;
      scale_modulation <= modulation;
      scale_layers     <= layers;

      for (int layer = 0; layer < LAYERS; layer++) begin
        scale[layer] <= SCALE_BITS'(gain) * SCALE_BITS'(in_data[32*layer+24 +: 8]);

        for (int axis = 0; axis < AXES; axis++) begin
          component_negative[layer][axis]  <= in_data[32*layer+12*axis+11];
          component_magnitude[layer][axis] <= in_data[32*layer+12*axis+11] ?
                                              12'(-in_data[32*layer+12*axis +: 12]) :
                                              in_data[32*layer+12*axis +: 12];
        end
      end
    end
  end

  // ==========================================================================
  // Stage 2: scaled components and thresholds
  // ==========================================================================

  // All thresholds derive from T64b * S, as T64a = 2 * T64b and T16 = 2 * T64b + 16.
  // Each carries the 2^19 rounding offset.
  logic [LAYERS-1:0][THRESHOLD-2:0] unit_threshold;
  logic [LAYERS-1:0][THRESHOLD-1:0] inner_extra;

  always_comb begin
    for (int layer = 0; layer < LAYERS; layer++) begin
      unit_threshold[layer] = (THRESHOLD-1)'(scale[layer]) * (THRESHOLD-1)'(316);
      inner_extra[layer]    = (scale_modulation == MOD_16QAM) ? THRESHOLD'({scale[layer], 4'd0}) : '0;
    end
  end

  logic [1:0]                                product_modulation;
  logic                                      product_layers;
  logic [LAYERS-1:0][AXES-1:0][PRODUCT-1:0]  product;
  logic [LAYERS-1:0][AXES-1:0]               product_negative;
  logic [LAYERS-1:0][THRESHOLD-1:0]          inner_threshold;
  logic [LAYERS-1:0][THRESHOLD-1:0]          low_threshold;
  logic [LAYERS-1:0][THRESHOLD-1:0]          high_threshold;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid      <= 1'b0;
      product_modulation <= MOD_QPSK;
      product_layers     <= 1'b0;
      product            <= '0;
      product_negative   <= '0;
      inner_threshold    <= '0;
      low_threshold      <= '0;
      high_threshold     <= '0;
    end else begin
      product_valid      <= scale_valid;
      product_modulation <= scale_modulation;
      product_layers     <= scale_layers;
      product_negative   <= component_negative;

      for (int layer = 0; layer < LAYERS; layer++) begin
        inner_threshold[layer] <= {unit_threshold[layer], 1'b0} + inner_extra[layer] + HALF_LSB;
        low_threshold[layer]   <= THRESHOLD'(unit_threshold[layer]) - HALF_LSB;
        high_threshold[layer]  <= {unit_threshold[layer], 1'b0} + THRESHOLD'(unit_threshold[layer]) + HALF_LSB;

        for (int axis = 0; axis < AXES; axis++) begin
          product[layer][axis] <= PRODUCT'(component_magnitude[layer][axis]) * PRODUCT'(scale[layer]);
        end
      end
    end
  end

  // ==========================================================================
  // Stage 3: metrics, rounding and saturation
  // ==========================================================================
  logic [LAYERS-1:0][AXES-1:0][DIFFERENCE-1:0] inner_difference;
  logic [LAYERS-1:0][AXES-1:0]                 rising_side;
  llr_t [LAYERS-1:0][AXES-1:0]                 sign_llr;
  llr_t [LAYERS-1:0][AXES-1:0]                 inner_llr;
  llr_t [LAYERS-1:0][AXES-1:0]                 rising_llr;
  llr_t [LAYERS-1:0][AXES-1:0]                 falling_llr;
  llr_t [LAYERS-1:0][AXES-1:0]                 outer_llr;
  logic [LAYERS-1:0][5:0][5:0]                 layer_llr;

  always_comb begin
    for (int layer = 0; layer < LAYERS; layer++) begin
      for (int axis = 0; axis < AXES; axis++) begin
        inner_difference[layer][axis] = DIFFERENCE'(inner_threshold[layer]) - DIFFERENCE'(product[layer][axis]);

        sign_llr[layer][axis]    = signed_llr(product[layer][axis], product_negative[layer][axis]);
        inner_llr[layer][axis]   = difference_llr(inner_difference[layer][axis]);
        rising_llr[layer][axis]  = difference_llr(DIFFERENCE'(product[layer][axis]) - DIFFERENCE'($signed(low_threshold[layer])));
        falling_llr[layer][axis] = difference_llr(DIFFERENCE'(high_threshold[layer]) - DIFFERENCE'(product[layer][axis]));

        // The outer metric is the lesser of |a| - T64b*S and 3*T64b*S - |a|,
        // which is the rising one exactly when |a| <= T64a*S
        rising_side[layer][axis] = !inner_difference[layer][axis][DIFFERENCE-1] &&
                                   (inner_difference[layer][axis][DIFFERENCE-2:19] != '0);
        outer_llr[layer][axis]   = rising_side[layer][axis] ? rising_llr[layer][axis] : falling_llr[layer][axis];
      end

      case (product_modulation)
        MOD_QPSK: begin
          layer_llr[layer] = {24'd0, sign_llr[layer][1], sign_llr[layer][0]};
        end
        MOD_16QAM: begin
          layer_llr[layer] = {12'd0, inner_llr[layer][1], sign_llr[layer][1],
                              inner_llr[layer][0], sign_llr[layer][0]};
        end
        default: begin
          layer_llr[layer] = {outer_llr[layer][1], inner_llr[layer][1], sign_llr[layer][1],
                              outer_llr[layer][0], inner_llr[layer][0], sign_llr[layer][0]};
        end
      endcase
    end

    if (!product_layers) begin
      layer_llr[1] = '0;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_llr   <= '0;
    end else begin
      out_valid <= product_valid;
      out_llr   <= layer_llr;
    end
  end

endmodule
