// ============================================================================
// pbex.sv : Pokhara-BEX downlink OFDMA burst extractor, top level
// ============================================================================
module pbex
  import pbex_pkg::*;
(
  // Core clock and reset
  input  logic           clk,
  input  logic           rst_n,

  // Equalized bins
  input  logic           eq_valid,
  output logic           eq_ready,
  input  logic [63:0]    eq_data,
  input  logic [9:0]     eq_bin,
  input  logic           eq_symbol_start,
  input  logic           eq_symbol_last,
  input  logic           eq_frame_start,

  // FCH and DL-MAP bytes from the decoder
  input  logic           map_valid,
  output logic           map_ready,
  input  logic [7:0]     map_data,
  input  logic           map_last,

  // LLR beats to the decoder
  output logic           llr_valid,
  input  logic           llr_ready,
  output logic [143:0]   llr_data,
  output logic [6:0]     llr_burst,
  output logic           llr_last,

  // AXI4-Lite slave
  input  logic           s_axi_aclk,
  input  logic           s_axi_aresetn,
  input  logic           s_axi_awvalid,
  output logic           s_axi_awready,
  input  logic [7:0]     s_axi_awaddr,
  input  logic           s_axi_wvalid,
  output logic           s_axi_wready,
  input  logic [31:0]    s_axi_wdata,
  input  logic [3:0]     s_axi_wstrb,
  output logic           s_axi_bvalid,
  input  logic           s_axi_bready,
  output logic [1:0]     s_axi_bresp,
  input  logic           s_axi_arvalid,
  output logic           s_axi_arready,
  input  logic [7:0]     s_axi_araddr,
  output logic           s_axi_rvalid,
  input  logic           s_axi_rready,
  output logic [31:0]    s_axi_rdata,
  output logic [1:0]     s_axi_rresp,

  // Scan
  input  logic           scan_en,
  input  logic           scan_mode,
  input  logic [7:0]     scan_in,
  output logic [7:0]     scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================
  logic core_rst_n;
  logic axi_rst_n;
  logic axi_up;
  logic core_up;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_axi_reset (
    .clk       (s_axi_aclk),
    .rst_n_in  (s_axi_aresetn),
    .scan_mode (scan_mode),
    .rst_n_out (axi_rst_n)
  );

  // Each domain sees the other's reset through its own two flops
  reset_sync u_axi_up_sync (
    .clk       (clk),
    .rst_n_in  (axi_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (axi_up)
  );

  reset_sync u_core_up_sync (
    .clk       (s_axi_aclk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_up)
  );

  // Chains are stitched after synthesis
  assign scan_out = 8'd0;

  // ==========================================================================
  // AXI registers
  // ==========================================================================
  config_t cfg;
  status_t status;

  axi_registers u_axi_registers (
    .clk           (s_axi_aclk),
    .rst_n         (axi_rst_n),
    .scan_en       (scan_en),
    .core_up       (core_up),
    .status        (status),
    .cfg           (cfg),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp)
  );

  // ==========================================================================
  // Column writer
  // ==========================================================================
  logic              frame_idle;
  logic              frame_enabled;
  logic              frame_waiting_symbol;
  logic              frame_end;
  logic [3:0]        column_free;
  logic              frame_started;
  logic              frame_cut;
  logic [7:0]        symbols_complete;
  logic              wr_valid;
  logic [1:0]        wr_column;
  logic [9:0]        wr_bin;
  logic [63:0]       wr_data;

  column_writer u_column_writer (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .eq_valid             (eq_valid),
    .eq_ready             (eq_ready),
    .eq_data              (eq_data),
    .eq_bin               (eq_bin),
    .eq_symbol_start      (eq_symbol_start),
    .eq_symbol_last       (eq_symbol_last),
    .eq_frame_start       (eq_frame_start),
    .frame_idle           (frame_idle),
    .frame_enabled        (frame_enabled),
    .frame_waiting_symbol (frame_waiting_symbol),
    .frame_end            (frame_end),
    .column_free          (column_free),
    .frame_started        (frame_started),
    .frame_cut            (frame_cut),
    .symbols_complete     (symbols_complete),
    .wr_valid             (wr_valid),
    .wr_column            (wr_column),
    .wr_bin               (wr_bin),
    .wr_data              (wr_data)
  );

  // ==========================================================================
  // Map parser and burst table
  // ==========================================================================
  logic                       expect_fch;
  logic                       expect_map;
  logic                       frame_abort;
  logic [7:0]                 map_last_row_start;
  logic [4:0]                 map_last_subchannel;
  logic                       fch_done;
  logic [7:0]                 fch_map_length;
  logic                       map_done;
  logic [6:0]                 burst_count;
  logic [3:0]                 zone_count;
  zone_t [MAX_ZONES-1:0]      zones;
  logic [8:0]                 last_symbol;
  logic                       parse_abort;
  logic [2:0]                 parse_abort_cause;
  logic                       bt_read;
  logic [5:0]                 bt_address;
  logic [63:0]                bt_read_data;

  map_parser u_map_parser (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .map_valid           (map_valid),
    .map_ready           (map_ready),
    .map_data            (map_data),
    .map_last            (map_last),
    .cfg                 (cfg),
    .frame_started       (frame_started),
    .expect_fch          (expect_fch),
    .expect_map          (expect_map),
    .frame_abort         (frame_abort),
    .map_last_row_start  (map_last_row_start),
    .map_last_subchannel (map_last_subchannel),
    .fch_done            (fch_done),
    .fch_map_length      (fch_map_length),
    .map_done            (map_done),
    .burst_count         (burst_count),
    .zone_count          (zone_count),
    .zones               (zones),
    .last_symbol         (last_symbol),
    .parse_abort         (parse_abort),
    .parse_abort_cause   (parse_abort_cause),
    .bt_read             (bt_read),
    .bt_address          (bt_address),
    .bt_read_data        (bt_read_data)
  );

  // ==========================================================================
  // Slot sequencer
  // ==========================================================================
  logic                       advance;
  lane_step_t [LANES-1:0]     step;
  zone_step_t                 zone_step;
  side_t                      step_side;

  slot_sequencer u_slot_sequencer (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .cfg                  (cfg),
    .axi_up               (axi_up),
    .frame_started        (frame_started),
    .frame_cut            (frame_cut),
    .symbols_complete     (symbols_complete),
    .frame_idle           (frame_idle),
    .frame_enabled        (frame_enabled),
    .frame_waiting_symbol (frame_waiting_symbol),
    .frame_end            (frame_end),
    .column_free          (column_free),
    .expect_fch           (expect_fch),
    .expect_map           (expect_map),
    .frame_abort          (frame_abort),
    .map_last_row_start   (map_last_row_start),
    .map_last_subchannel  (map_last_subchannel),
    .fch_done             (fch_done),
    .fch_map_length       (fch_map_length),
    .map_done             (map_done),
    .burst_count          (burst_count),
    .zone_count           (zone_count),
    .zones                (zones),
    .last_symbol          (last_symbol),
    .parse_abort          (parse_abort),
    .parse_abort_cause    (parse_abort_cause),
    .bt_read              (bt_read),
    .bt_address           (bt_address),
    .bt_read_data         (bt_read_data),
    .advance              (advance),
    .step                 (step),
    .zone_step            (zone_step),
    .step_side            (step_side),
    .status               (status)
  );

  // ==========================================================================
  // Gather lanes: permutation, column memory, demapper
  // ==========================================================================
  logic [LANES-1:0]           rd_valid;
  logic [LANES-1:0][1:0]      rd_column;
  logic [LANES-1:0][9:0]      rd_bin;
  logic [LANES-1:0]           lane_valid;
  logic [LANES-1:0][63:0]     lane_data;
  side_t                      lane_side;
  logic [LANES-1:0]           llr_lane_valid;
  logic [LANES-1:0][71:0]     llr_lane;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    permutation u_permutation (
      .clk       (clk),
      .rst_n     (core_rst_n),
      .scan_en   (scan_en),
      .advance   (advance),
      .step      (step[lane]),
      .zone_step (zone_step),
      .rd_valid  (rd_valid[lane]),
      .rd_column (rd_column[lane]),
      .rd_bin    (rd_bin[lane])
    );

    soft_demapper u_soft_demapper (
      .clk        (clk),
      .rst_n      (core_rst_n),
      .scan_en    (scan_en),
      .advance    (advance),
      .in_valid   (lane_valid[lane]),
      .in_data    (lane_data[lane]),
      .modulation (lane_side.modulation),
      .boost      (lane_side.boost),
      .layers     (lane_side.layers),
      .out_valid  (llr_lane_valid[lane]),
      .out_llr    (llr_lane[lane])
    );
  end

  column_memory u_column_memory (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .advance    (advance),
    .wr_valid   (wr_valid),
    .wr_column  (wr_column),
    .wr_bin     (wr_bin),
    .wr_data    (wr_data),
    .rd_valid   (rd_valid),
    .rd_column  (rd_column),
    .rd_bin     (rd_bin),
    .rd_side    (step_side),
    .lane_valid (lane_valid),
    .lane_data  (lane_data),
    .lane_side  (lane_side)
  );

  // ==========================================================================
  // Packer
  // ==========================================================================
  llr_packer u_llr_packer (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .side_in        (lane_side),
    .lane_valid_in  (lane_valid),
    .llr_lane_valid (llr_lane_valid),
    .llr_lane       (llr_lane),
    .advance        (advance),
    .llr_valid      (llr_valid),
    .llr_ready      (llr_ready),
    .llr_data       (llr_data),
    .llr_burst      (llr_burst),
    .llr_last       (llr_last)
  );

endmodule
