module slice_ingress (
  input  logic        clk,
  input  logic        core_reset_n,
  input  logic [1:0]  slice_id,

  input  logic        in_desc_valid,
  input  logic [47:0] in_desc_data,
  input  logic        in_slot,
  input  logic [1:0]  in_slot_slice,

  output logic        desc_valid,
  output logic        desc_multicast,
  output logic        desc_unicast_here,
  output logic [13:0] desc_handle,
  output logic [9:0]  desc_group,
  output logic [3:0]  desc_port,
  output logic [13:0] desc_length,
  output logic [2:0]  desc_class,
  output logic        slot_here
);

  logic        valid;
  logic [47:0] data;
  logic        slot;
  logic [1:0]  slot_slice;

  // port register
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      valid <= 1'b0;
      slot <= 1'b0;
    end else begin
      valid <= in_desc_valid;
      slot <= in_slot;
    end
  end

  always_ff @(posedge clk) begin
    data <= in_desc_data;
    slot_slice <= in_slot_slice;
  end

  // descriptor fields
  assign desc_handle = data[13:0];
  assign desc_group = data[23:14];
  assign desc_port = data[27:24];
  assign desc_length = data[43:30];
  assign desc_class = data[46:44];

  // which descriptors have copies here
  assign desc_valid = valid;
  assign desc_multicast = valid & data[47];
  assign desc_unicast_here = valid & ~data[47] & (data[29:28] == slice_id);

  assign slot_here = slot & (slot_slice == slice_id);

endmodule
