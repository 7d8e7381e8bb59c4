// ============================================================================
// axi_registers.sv : AXI4-Lite slave, configuration and status
// ============================================================================
module axi_registers
  import pbex_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Core domain
  input  logic         core_up,
  input  status_t      status,
  output config_t      cfg,

  // AXI4-Lite slave
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [7:0]   s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [7:0]   s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp
);

  // ==========================================================================
  // Register words
  // ==========================================================================
  localparam logic [5:0] WORD_CONTROL       = 6'h00;
  localparam logic [5:0] WORD_CELL          = 6'h01;
  localparam logic [5:0] WORD_STATUS        = 6'h02;
  localparam logic [5:0] WORD_FRAMES        = 6'h03;
  localparam logic [5:0] WORD_ABORT_FIRST   = 6'h04;
  localparam logic [5:0] WORD_ABORT_LAST    = 6'h0B;
  localparam logic [5:0] WORD_PROFILE_FIRST = 6'h10;
  localparam logic [5:0] WORD_PROFILE_LAST  = 6'h1C;

  logic                      up;
  logic                      enable;
  logic [4:0]                idcell;
  logic [1:0]                segment;
  logic [PROFILES-1:0][1:0]  profile;

  assign cfg.enable  = enable;
  assign cfg.idcell  = idcell;
  assign cfg.segment = segment;
  assign cfg.profile = profile;

  // Ready stays low until the first clock after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      up <= 1'b0;
    end else begin
      up <= 1'b1;
    end
  end

  // ==========================================================================
  // Write channel
  // ==========================================================================
  logic        write_take;
  logic [5:0]  write_word;
  logic [5:0]  write_profile;

  // Address and data are taken together, so each ready waits for both valids
  assign write_take = up && !s_axi_bvalid && s_axi_awvalid && s_axi_wvalid;
  assign s_axi_awready = write_take;
  assign s_axi_wready = write_take;
  assign s_axi_bresp = 2'b00;

  assign write_word = s_axi_awaddr[7:2];
  assign write_profile = write_word - WORD_PROFILE_FIRST;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axi_bvalid <= 1'b0;
    end else if (write_take) begin
      s_axi_bvalid <= 1'b1;
    end else if (s_axi_bready) begin
      s_axi_bvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable  <= 1'b0;
      idcell  <= 5'd0;
      segment <= 2'd0;
      profile <= '0;
    end else if (write_take) begin
      if (write_word == WORD_CONTROL && s_axi_wstrb[0]) begin
        enable <= s_axi_wdata[0];
      end

      if (write_word == WORD_CELL && s_axi_wstrb[0]) begin
        idcell <= s_axi_wdata[4:0];
      end

      if (write_word == WORD_CELL && s_axi_wstrb[1]) begin
        segment <= s_axi_wdata[9:8];
      end

      if (write_word >= WORD_PROFILE_FIRST && write_word <= WORD_PROFILE_LAST && s_axi_wstrb[0]) begin
        profile[write_profile[3:0]] <= s_axi_wdata[1:0];
      end
    end
  end

  // ==========================================================================
  // Read channel
  // ==========================================================================
  logic        read_take;
  logic [5:0]  read_word;
  logic [5:0]  read_abort;
  logic [5:0]  read_profile;
  logic [15:0] read_value;
  logic [15:0] read_data;

  assign read_take = up && !s_axi_rvalid && s_axi_arvalid;
  assign s_axi_arready = up && !s_axi_rvalid;
  assign s_axi_rresp = 2'b00;

  assign read_word = s_axi_araddr[7:2];
  assign read_abort = read_word - WORD_ABORT_FIRST;
  assign read_profile = read_word - WORD_PROFILE_FIRST;

  // Profiles padded to sixteen entries, so no address reads past the table
  logic [15:0][1:0] profile_table;

  assign profile_table = {6'd0, profile};

  // Core status reads as zero while the core is in reset
  always_comb begin
    read_value = 16'd0;
    if (read_word == WORD_CONTROL) begin
      read_value[0] = enable;
    end else if (read_word == WORD_CELL) begin
      read_value[4:0] = idcell;
      read_value[9:8] = segment;
    end else if (read_word == WORD_STATUS) begin
      read_value[0] = core_up;
      read_value[1] = core_up && status.frame_active;
    end else if (read_word == WORD_FRAMES) begin
      read_value = core_up ? status.frames : 16'd0;
    end else if (read_word >= WORD_ABORT_FIRST && read_word <= WORD_ABORT_LAST) begin
      read_value[7:0] = core_up ? status.aborts[read_abort[2:0]] : 8'd0;
    end else if (read_word >= WORD_PROFILE_FIRST && read_word <= WORD_PROFILE_LAST) begin
      read_value[1:0] = profile_table[read_profile[3:0]];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axi_rvalid <= 1'b0;
      read_data    <= 16'd0;
    end else if (read_take) begin
      s_axi_rvalid <= 1'b1;
      read_data    <= read_value;
    end else if (s_axi_rready) begin
      s_axi_rvalid <= 1'b0;
    end
  end

  assign s_axi_rdata = {16'd0, read_data};

endmodule
