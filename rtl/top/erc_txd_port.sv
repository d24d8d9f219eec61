module erc_txd_port #(
  parameter int SKID_DEPTH = 2
) (
  input  logic             clk,
  input  logic             reset_n,

  input  logic [3:0]       txd_valid,
  input  logic [3:0][13:0] txd_handle,
  output logic [3:0]       txd_ready,

  input  logic [3:0]       hold,
  input  logic [3:0]       sweep_done,

  output logic [3:0][3:0]  dec_valid,
  output logic [3:0][13:0] dec_handle
);

  localparam int INDEX_BITS = $clog2(SKID_DEPTH);
  localparam int COUNT_BITS = $clog2(SKID_DEPTH + 1);

  logic [3:0] hold_copy;
  logic       holding;
  logic       ready_next;

  // copies of the banks' hold beside the skid buffers, so that no path from a
  // bank reaches the send decision within a cycle
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hold_copy <= '0;
    end else begin
      hold_copy <= hold;
    end
  end

  assign holding = |hold_copy;

  for (genvar i = 0; i < 4; i++) begin : g_link
    logic                  port_valid;
    logic [13:0]           port_handle;
    logic [13:0]           skid_entry [SKID_DEPTH];
    logic [INDEX_BITS-1:0] read_index;
    logic [INDEX_BITS-1:0] write_index;
    logic [COUNT_BITS-1:0] skid_count;
    logic [COUNT_BITS-1:0] skid_count_next;
    logic                  skid_empty;
    logic                  push;
    logic                  pop;
    logic                  send;
    logic [13:0]           send_handle;
    logic [3:0]            out_valid;
    logic [13:0]           out_handle;

    // east port register
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        port_valid <= 1'b0;
      end else begin
        port_valid <= txd_valid[i] & txd_ready[i];
      end
    end

    always_ff @(posedge clk) begin
      port_handle <= txd_handle[i];
    end

    // skid buffer, passed by when empty
    assign skid_empty = skid_count == '0;
    assign pop = ~holding & ~skid_empty;
    assign push = port_valid & (holding | ~skid_empty);
    assign send = pop | (port_valid & ~holding);
    assign send_handle = skid_empty ? port_handle : skid_entry[read_index];
    assign skid_count_next = skid_count + COUNT_BITS'(push) - COUNT_BITS'(pop);

    always_ff @(posedge clk) begin
      if (push) begin
        skid_entry[write_index] <= port_handle;
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        read_index <= '0;
        write_index <= '0;
        skid_count <= '0;
      end else begin
        skid_count <= skid_count_next;
        if (pop) begin
          read_index <= (read_index == INDEX_BITS'(SKID_DEPTH - 1)) ? '0 : read_index + 1'b1;
        end
        if (push) begin
          write_index <= (write_index == INDEX_BITS'(SKID_DEPTH - 1)) ? '0 : write_index + 1'b1;
        end
      end
    end

    // skid output register: one handle for every bank and a valid bit for
    // the bank of the handle, so the wires to the banks carry no logic
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        out_valid <= '0;
      end else begin
        out_valid <= {4{send}} & (4'b0001 << send_handle[1:0]);
      end
    end

    always_ff @(posedge clk) begin
      out_handle <= send_handle;
    end

    for (genvar b = 0; b < 4; b++) begin : g_bank_valid
      assign dec_valid[b][i] = out_valid[b];
    end

    assign dec_handle[i] = out_handle;
  end

  // ready and the send decision read the same hold copies, so two transfers
  // at most arrive after a copy rises and two entries are enough whatever the
  // pattern of hold
  assign ready_next = (&sweep_done) & ~holding;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      txd_ready <= '0;
    end else begin
      txd_ready <= {4{ready_next}};
    end
  end

endmodule
