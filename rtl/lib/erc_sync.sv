module erc_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  input  logic d,
  output logic q
);

  logic stage1;
  logic stage2;

  // two-stage synchronizer, not on a scan chain
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= d;
      stage2 <= stage1;
    end
  end

  // scan bypass
  assign q = test_mode ? d : stage2;

endmodule
