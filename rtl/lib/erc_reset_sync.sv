module erc_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);

  logic stage1;
  logic stage2;

  // assertion and release both reach the core on clk, so the output is a
  // synchronous reset
  always_ff @(posedge clk) begin
    stage1 <= reset_in_n;
    stage2 <= stage1;
  end

  // scan bypass
  assign reset_out_n = test_mode ? reset_in_n : stage2;

endmodule
