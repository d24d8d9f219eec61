module slice_copy_port (
  input  logic        clk,
  input  logic        core_reset_n,
  input  logic        scan_en,

  input  logic        issue,
  output logic        credit_ok,
  input  logic        copy_load,
  input  logic [61:0] copy_word,

  output logic        copy_valid,
  output logic [61:0] copy_data,
  input  logic        copy_credit
);

  logic       credit_in;
  logic [4:0] credits;
  logic       data_clock;

  // credit counter, full after reset
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      credit_in <= 1'b0;
      credits <= 5'd12;
    end else begin
      credit_in <= copy_credit;
      credits <= credits + {4'd0, credit_in} - {4'd0, issue};
    end
  end

  assign credit_ok = (credits != 5'd0) | credit_in;

  // link register
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      copy_valid <= 1'b0;
    end else begin
      copy_valid <= copy_load;
    end
  end

  erc_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (copy_load),
    .test_enable (scan_en),
    .gated_clk   (data_clock)
  );

  always_ff @(posedge data_clock) begin
    copy_data <= copy_word;
  end

`ifndef SYNTHESIS
  // read timing checks
  logic reset_seen;

  // The checks start at the first edge with the reset asserted. Before it,
  // a run from a random start holds values that no reset has cleared.
  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!core_reset_n) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!core_reset_n || !reset_seen)
    copy_load |=> copy_data === $past(copy_word))
    else $error("copy register did not take the walker's word in its copy_load cycle");
`endif

endmodule
