// ============================================================================
// reset_sync.sv : two-flop reset synchronizer with scan bypass
// ============================================================================
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic [1:0] stages;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stages <= 2'b00;
    end else begin
      stages <= {stages[0], 1'b1};
    end
  end

  // Shift mode hands the raw reset to the flops, so the tester controls it
  assign rst_n_out = scan_mode ? rst_n_in : stages[1];

endmodule
