module erc_count_merge (
  input  logic             clk,
  input  logic             reset_n,

  input  logic             desc_valid,
  input  logic [13:0]      desc_handle,

  input  logic [3:0]       count_valid,
  input  logic [3:0][4:0]  count,

  output logic [3:0]       inc_valid,
  output logic [3:0][13:0] inc_handle,
  output logic [3:0][6:0]  inc_count
);

  // Slices 0 and 1 report beside stage 3 of the handle line, slices 2 and 3
  // beside stage 4. Every report is registered where it enters the strip,
  // because the increment registers stand beside the banks, a strip's length
  // away from the far slices' pins.
  localparam int HANDLE_STAGES = 6;

  logic            line_valid  [HANDLE_STAGES];
  logic [13:0]     line_handle [HANDLE_STAGES];
  logic [3:0][4:0] count_q;
  logic [5:0]      near_sum;
  logic [5:0]      far_sum;

  // handle delay line
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int s = 0; s < HANDLE_STAGES; s++) begin
        line_valid[s] <= 1'b0;
      end
    end else begin
      line_valid[0] <= desc_valid;
      for (int s = 1; s < HANDLE_STAGES; s++) begin
        line_valid[s] <= line_valid[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    line_handle[0] <= desc_handle;
    for (int s = 1; s < HANDLE_STAGES; s++) begin
      line_handle[s] <= line_handle[s-1];
    end
  end

  // report registers, then slices 0 and 1 one cycle more
  always_ff @(posedge clk) begin
    count_q <= count;
    near_sum <= {1'b0, count_q[0]} + {1'b0, count_q[1]};
  end

  assign far_sum = {1'b0, count_q[2]} + {1'b0, count_q[3]};

  // increment register, one copy beside each bank
  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic [13:0] copy_handle;
    logic [6:0]  copy_count;
    logic        copy_valid;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        copy_valid <= 1'b0;
      end else begin
        copy_valid <= line_valid[HANDLE_STAGES-1] & (line_handle[HANDLE_STAGES-1][1:0] == 2'(b));
      end
    end

    always_ff @(posedge clk) begin
      copy_handle <= line_handle[HANDLE_STAGES-1];
      copy_count <= {1'b0, near_sum} + {1'b0, far_sum};
    end

    assign inc_valid[b] = copy_valid;
    assign inc_handle[b] = copy_handle;
    assign inc_count[b] = copy_count;
  end

endmodule
