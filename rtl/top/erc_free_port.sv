module erc_free_port (
  input  logic             clk,
  input  logic             reset_n,

  input  logic [3:0]       free_valid,
  input  logic [3:0][13:0] free_handle,

  output logic [3:0]       port_valid,
  output logic [3:0][13:0] port_handle
);

  // west port registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      port_valid <= '0;
    end else begin
      port_valid <= free_valid;
    end
  end

  always_ff @(posedge clk) begin
    port_handle <= free_handle;
  end

endmodule
