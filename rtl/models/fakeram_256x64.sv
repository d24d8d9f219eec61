module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] memory [256];
  logic        address_known;
  logic        read;
  logic        write;
  logic        corrupt;

  assign address_known = (^addr_in) !== 1'bx;
  assign read = ce_in === 1'b1 && we_in === 1'b0 && address_known;
  assign write = ce_in === 1'b1 && we_in === 1'b1 && address_known;
  assign corrupt = ce_in !== 1'b0 && we_in !== 1'b0 && !write;

  // rd_out is unknown after a write or an idle cycle, so that logic using it
  // in the wrong cycle shows in simulation
  always_ff @(posedge clk) begin
    if (read) begin
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
    end

    // whole-word write, and unknown controls spoil the array
    if (write) begin
      memory[addr_in] <= wd_in;
    end else if (corrupt) begin
      for (int i = 0; i < 256; i++) begin
        memory[i] <= 'x;
      end
    end
  end

endmodule
