// ============================================================================
// column_memory.sv : column SRAMs, read capture and lane select
// ============================================================================
module column_memory
  import pbex_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    advance,

  // Writer
  input  logic                    wr_valid,
  input  logic [1:0]              wr_column,
  input  logic [9:0]              wr_bin,
  input  logic [63:0]             wr_data,

  // Gather reads
  input  logic [LANES-1:0]        rd_valid,
  input  logic [LANES-1:0][1:0]   rd_column,
  input  logic [LANES-1:0][9:0]   rd_bin,
  input  side_t                   rd_side,

  // Lane data
  output logic [LANES-1:0]        lane_valid,
  output logic [LANES-1:0][63:0]  lane_data,
  output side_t                   lane_side
);

  // ==========================================================================
  // Read and select stages
  // ==========================================================================
  logic [LANES-1:0]       read_valid;
  logic [LANES-1:0][1:0]  read_column;
  logic [LANES-1:0]       read_bank;
  side_t                  read_side;
  logic [LANES-1:0]       select_valid;
  logic [LANES-1:0][1:0]  select_column;
  logic [LANES-1:0]       select_bank;
  side_t                  select_side;
  logic                   pipe_enable;
  logic                   pipe_clk;

  assign pipe_enable = advance && ((|rd_valid) || (|read_valid) || (|select_valid) || (|lane_valid));

  clock_gate u_pipe_gate (
    .clk     (clk),
    .enable  (pipe_enable),
    .scan_en (scan_en),
    .gclk    (pipe_clk)
  );

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid    <= '0;
      read_column   <= '0;
      read_bank     <= '0;
      read_side     <= '0;
      select_valid  <= '0;
      select_column <= '0;
      select_bank   <= '0;
      select_side   <= '0;
      lane_valid    <= '0;
      lane_side     <= '0;
    end else begin
      read_valid  <= rd_valid;
      read_column <= rd_column;
      read_side   <= rd_side;
      for (int lane = 0; lane < LANES; lane++) begin
        read_bank[lane] <= rd_bin[lane][9];
      end

      select_valid  <= read_valid;
      select_column <= read_column;
      select_bank   <= read_bank;
      select_side   <= read_side;

      lane_valid <= select_valid;
      lane_side  <= select_side;
    end
  end

  // ==========================================================================
  // Columns
  // ==========================================================================
  logic [COLUMNS-1:0][BANKS-1:0][63:0] captured;

  for (genvar column = 0; column < COLUMNS; column++) begin : g_column
    for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
      logic        write_hit;
      logic        read_request;
      logic [8:0]  read_address;
      logic        was_read;
      logic        enable;
      logic [8:0]  address;
      logic [63:0] read_data;
      logic        capture_clk;
      logic [63:0] capture;

      // Address and control mux
      assign write_hit = wr_valid && wr_column == 2'(column) && wr_bin[9] == 1'(bank);

      always_comb begin
        read_request = 1'b0;
        read_address = 9'd0;
        was_read     = 1'b0;
        for (int lane = 0; lane < LANES; lane++) begin
          if (rd_valid[lane] && rd_column[lane] == 2'(column) && rd_bin[lane][9] == 1'(bank)) begin
            read_request = 1'b1;
            read_address = read_address | rd_bin[lane][8:0];
          end
          if (read_valid[lane] && read_column[lane] == 2'(column) && read_bank[lane] == 1'(bank)) begin
            was_read = 1'b1;
          end
        end
      end

      assign enable  = write_hit || (advance && read_request);
      assign address = write_hit ? wr_bin[8:0] : read_address;

      sram_512x64 u_sram (
        .clk        (clk),
        .enable     (enable),
        .write      (write_hit),
        .address    (address),
        .write_data (wr_data),
        .read_data  (read_data)
      );

      // Read capture beside the macro
      clock_gate u_capture_gate (
        .clk     (clk),
        .enable  (advance && was_read),
        .scan_en (scan_en),
        .gclk    (capture_clk)
      );

      // The macro output feeds this register with no logic between, because
      // the access leaves well under a nanosecond of the cycle
      always_ff @(posedge capture_clk or negedge rst_n) begin
        if (!rst_n) begin
          capture <= 64'd0;
        end else begin
          capture <= read_data;
        end
      end

      assign captured[column][bank] = capture;
    end
  end

  // ==========================================================================
  // Lane select
  // ==========================================================================
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic        lane_clk;
    logic [63:0] selected;
    logic [63:0] data;

    assign selected = captured[select_column[lane]][select_bank[lane]];

    clock_gate u_lane_gate (
      .clk     (clk),
      .enable  (advance && select_valid[lane]),
      .scan_en (scan_en),
      .gclk    (lane_clk)
    );

    always_ff @(posedge lane_clk or negedge rst_n) begin
      if (!rst_n) begin
        data <= 64'd0;
      end else begin
        data <= selected;
      end
    end

    assign lane_data[lane] = data;
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================
  for (genvar lane = 0; lane < LANES; lane++) begin : g_apart
    a_writer_apart: assert property (@(posedge clk) disable iff (!rst_n)
      !(wr_valid && rd_valid[lane] && wr_column == rd_column[lane]));

    for (genvar other = lane + 1; other < LANES; other++) begin : g_other
      a_lanes_apart: assert property (@(posedge clk) disable iff (!rst_n)
        !(rd_valid[lane] && rd_valid[other] && rd_column[lane] == rd_column[other]));
    end
  end

endmodule
