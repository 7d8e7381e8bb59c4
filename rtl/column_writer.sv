// ============================================================================
// column_writer.sv : equalizer bin intake and column ring
// ============================================================================
module column_writer
  import pbex_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // Equalized bins
  input  logic                eq_valid,
  output logic                eq_ready,
  input  logic [63:0]         eq_data,
  input  logic [9:0]          eq_bin,
  input  logic                eq_symbol_start,
  input  logic                eq_symbol_last,
  input  logic                eq_frame_start,

  // Sequencer
  input  logic                frame_idle,
  input  logic                frame_enabled,
  input  logic                frame_waiting_symbol,
  input  logic                frame_end,
  input  logic [COLUMNS-1:0]  column_free,
  output logic                frame_started,
  output logic                frame_cut,
  output logic [7:0]          symbols_complete,

  // Column write port
  output logic                wr_valid,
  output logic [1:0]          wr_column,
  output logic [9:0]          wr_bin,
  output logic [63:0]         wr_data
);

  // ==========================================================================
  // State
  // ==========================================================================
  logic                out_of_reset;
  logic                frame_active;
  logic                in_symbol;
  logic [COLUMNS-1:0]  column_full;
  logic                cut_pending;

  // Symbol s goes into column (s - 1) mod 4, so the symbol being filled, or
  // the next one to start, takes the low bits of the last complete number
  logic [1:0] fill_column;

  assign fill_column = symbols_complete[1:0];

  // ==========================================================================
  // Handshake
  // ==========================================================================
  logic ready_frame;
  logic ready_symbol;
  logic taken;

  // Hold a second frame start off while frame_started is still on its way to
  // the sequencer, which reports frame_idle until it has seen the pulse
  assign ready_frame  = out_of_reset && frame_idle && !frame_started;
  assign ready_symbol = out_of_reset && !(frame_active && column_full[fill_column]);

  always_comb begin
    if (eq_frame_start) begin
      eq_ready = ready_frame;
    end else if (eq_symbol_start) begin
      eq_ready = ready_symbol;
    end else begin
      eq_ready = out_of_reset;
    end
  end

  assign taken = eq_valid && eq_ready;

  // Frame start against a frame that waits for a symbol
  assign frame_cut = out_of_reset
                  && eq_valid
                  && eq_frame_start
                  && !frame_idle
                  && frame_waiting_symbol
                  && !cut_pending;

  // ==========================================================================
  // Beat decode
  // ==========================================================================
  logic start_frame;
  logic drop_frame;
  logic start_symbol;
  logic continue_symbol;
  logic write_beat;
  logic symbol_done;
  logic clear_frame;

  assign start_frame     = taken && eq_frame_start && frame_enabled;
  assign drop_frame      = taken && eq_frame_start && !frame_enabled;
  assign start_symbol    = taken && !eq_frame_start && eq_symbol_start && frame_active && !frame_end;
  assign continue_symbol = taken && !eq_frame_start && !eq_symbol_start && frame_active && in_symbol && !frame_end;
  assign write_beat      = start_frame || start_symbol || continue_symbol;
  assign symbol_done     = write_beat && eq_symbol_last;
  assign clear_frame     = drop_frame || frame_end;

  // ==========================================================================
  // Clock gates
  // ==========================================================================
  logic control_enable;
  logic control_clk;
  logic data_clk;

  assign control_enable = eq_valid
                       || frame_end
                       || (|column_free)
                       || frame_started
                       || cut_pending
                       || wr_valid
                       || !out_of_reset;

  clock_gate u_control_gate (
    .clk     (clk),
    .enable  (control_enable),
    .scan_en (scan_en),
    .gclk    (control_clk)
  );

  clock_gate u_data_gate (
    .clk     (clk),
    .enable  (write_beat),
    .scan_en (scan_en),
    .gclk    (data_clk)
  );

  // ==========================================================================
  // Frame and ring state
  // ==========================================================================
  logic [COLUMNS-1:0] column_done;

  always_comb begin
    column_done = '0;
    if (symbol_done) begin
      column_done[fill_column] = 1'b1;
    end
  end

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_of_reset     <= 1'b0;
      frame_active     <= 1'b0;
      in_symbol        <= 1'b0;
      symbols_complete <= 8'd0;
      column_full      <= '0;
    end else begin
      out_of_reset <= 1'b1;

      if (start_frame) begin
        frame_active     <= 1'b1;
        in_symbol        <= !eq_symbol_last;
        symbols_complete <= {7'd0, eq_symbol_last};
        column_full      <= {{(COLUMNS-1){1'b0}}, eq_symbol_last};
      end else if (clear_frame) begin
        frame_active     <= 1'b0;
        in_symbol        <= 1'b0;
        symbols_complete <= 8'd0;
        column_full      <= '0;
      end else begin
        column_full <= (column_full & ~column_free) | column_done;

        if (symbol_done) begin
          in_symbol        <= 1'b0;
          symbols_complete <= symbols_complete + 8'd1;
        end else if (start_symbol) begin
          in_symbol <= 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Sequencer pulses
  // ==========================================================================
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_started <= 1'b0;
      cut_pending   <= 1'b0;
    end else begin
      frame_started <= start_frame;
      cut_pending   <= !frame_idle && (cut_pending || frame_cut);
    end
  end

  // ==========================================================================
  // Write port
  // ==========================================================================
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
    end else begin
      wr_valid <= write_beat;
    end
  end

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_column <= 2'd0;
      wr_bin    <= 10'd0;
      wr_data   <= 64'd0;
    end else begin
      wr_column <= start_frame ? 2'd0 : fill_column;
      wr_bin    <= eq_bin;
      wr_data   <= eq_data;
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================
  a_no_write_full: assert property (@(posedge clk) disable iff (!rst_n)
    !(write_beat && !start_frame && column_full[fill_column]));

endmodule
