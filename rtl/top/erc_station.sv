module erc_station #(
  parameter int WIDTH = 1,
  parameter int RESET_BITS = 0
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic [WIDTH-1:0] in_data,
  output logic [WIDTH-1:0] out_data
);

  // flags in the low bits
  if (RESET_BITS > 0) begin : g_flags
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        out_data[RESET_BITS-1:0] <= '0;
      end else begin
        out_data[RESET_BITS-1:0] <= in_data[RESET_BITS-1:0];
      end
    end
  end

  // payload
  if (RESET_BITS < WIDTH) begin : g_payload
    always_ff @(posedge clk) begin
      out_data[WIDTH-1:RESET_BITS] <= in_data[WIDTH-1:RESET_BITS];
    end
  end

endmodule
